#include <cstdlib>

#include "Vfp64_add.h"
#include "fp64_pipeline.h"

static uint64_t random_normal(random_source& random, int exponent) {
  return pack(random.coin(), (uint64_t)exponent, random.next());
}

static void make_case(random_source& random, uint64_t& a, uint64_t& b) {
  std::vector<uint64_t> specials = directed_values();
  int exponent = (int)random.between(1, 2046);
  switch (random.below(9)) {
    case 0:
      a = random.next();
      b = random.next();
      break;
    case 1:
      // exponents within the alignment range
      a = random_normal(random, exponent);
      b = random_normal(random, clamp_exponent(exponent + random.between(-60, 60)));
      break;
    case 2: {
      // cancellation, with the low bits and maybe the exponent disturbed
      a = random_normal(random, exponent);
      int low_bits = (int)random.between(0, 52);
      uint64_t noise = low_bits ? random.next() & ((1ull << low_bits) - 1) : 0;
      b = (a ^ 0x8000000000000000ull) ^ noise;
      if (random.below(4) == 0) {
        b = pack(b >> 63, clamp_exponent(exponent + (random.coin() ? 1 : -1)), b);
      }
      break;
    }
    case 3: {
      // the shifted-out part of the smaller operand is exactly half an ulp
      int distance = (int)random.between(1, 53);
      uint64_t low = 1ull << (distance - 1);
      uint64_t mantissa = (random.next() & ~((low << 1) - 1)) | low;
      exponent = (int)random.between(100, 2000);
      a = random_normal(random, exponent);
      b = pack(random.coin(), exponent - distance, mantissa);
      break;
    }
    case 4:
      // results at the flush boundary, mostly from cancellation
      a = random_normal(random, (int)random.between(1, 2));
      b = random_normal(random, (int)random.between(1, random.coin() ? 2 : 60));
      if (random.below(4) != 0) {
        b = (b & ~0x8000000000000000ull) | (~a & 0x8000000000000000ull);
      }
      break;
    case 5:
      // results at the overflow boundary
      a = random_normal(random, (int)random.between(2040, 2046));
      b = random_normal(random, (int)random.between(1990, 2046));
      b = (b & ~0x8000000000000000ull) | (a & 0x8000000000000000ull);
      if (random.coin()) {
        a |= fraction_mask;
      }
      break;
    case 6:
      a = specials[random.below(specials.size())];
      b = random_normal(random, exponent);
      break;
    case 7:
      // subnormal operands
      a = pack(random.coin(), 0, random.next());
      b = random.coin() ? pack(random.coin(), 0, random.next()) : random_normal(random, (int)random.between(1, 3));
      break;
    default:
      a = random_normal(random, exponent);
      b = random_normal(random, exponent);
      break;
  }
  if (random.coin()) {
    uint64_t swap = a;
    a = b;
    b = swap;
  }
}

static uint64_t read_sum(Vfp64_add& dut) { return dut.sum; }

int main(int argc, char** argv) {
  uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  long random_cases = argc > 2 ? std::strtol(argv[2], nullptr, 0) : 250000;
  random_source random(seed);
  Vfp64_add dut;
  pipeline_checker<Vfp64_add> checker(dut, "fp64_add", 3, reference_add, read_sum);
  return run_unit(checker, "fp64_add", 3, random, random_cases, make_case);
}
