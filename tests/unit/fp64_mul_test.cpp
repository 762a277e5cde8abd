#include <cstdlib>

#include "Vfp64_mul.h"
#include "fp64_pipeline.h"

// exponents whose biased sum lands at the given result exponent
static void exponents_for(random_source& random, long target, int& exponent_a, int& exponent_b) {
  long sum = target + 1023;
  long low = sum - 2046 > 1 ? sum - 2046 : 1;
  long high = sum - 1 < 2046 ? sum - 1 : 2046;
  exponent_a = (int)random.between(low, high);
  exponent_b = clamp_exponent(sum - exponent_a);
}

static uint64_t sparse_mantissa(random_source& random) {
  uint64_t mantissa = 1ull << 52;
  int bits = (int)random.between(0, 4);
  for (int index = 0; index < bits; index++) {
    mantissa |= 1ull << random.below(random.coin() ? 52 : 10);
  }
  return mantissa;
}

static void make_case(random_source& random, uint64_t& a, uint64_t& b) {
  std::vector<uint64_t> specials = directed_values();
  int exponent_a = 0;
  int exponent_b = 0;
  uint64_t mantissa_a = (1ull << 52) | (random.next() & fraction_mask);
  uint64_t mantissa_b = (1ull << 52) | (random.next() & fraction_mask);
  switch (random.below(9)) {
    case 0:
      a = random.next();
      b = random.next();
      return;
    case 1:
      exponents_for(random, random.between(1, 2046), exponent_a, exponent_b);
      break;
    case 2:
      // results at the flush boundary
      exponents_for(random, random.between(-2, 2), exponent_a, exponent_b);
      break;
    case 3:
      // results at the overflow boundary
      exponents_for(random, random.between(2044, 2048), exponent_a, exponent_b);
      break;
    case 4: {
      // a product just under a power of two, so that rounding may carry out
      exponents_for(random, random.between(-1, 2047), exponent_a, exponent_b);
      wide target = ((wide)1 << 105) - 1 - (wide)random.below(1ull << 54);
      mantissa_b = (uint64_t)(target / mantissa_a);
      if (mantissa_b >> 53) {
        mantissa_b = (1ull << 53) - 1;
      }
      break;
    }
    case 5: {
      // the discarded half of the product is exactly one half
      exponents_for(random, random.between(1, 2046), exponent_a, exponent_b);
      int shift = (int)random.between(0, 51);
      uint64_t low = 1ull << (51 - shift);
      mantissa_a = (mantissa_a & ~((low << 1) - 1)) | low;
      mantissa_b = (1ull << 52) | (1ull << shift);
      break;
    }
    case 6:
      // few bits set, so that the product has long runs of zeros
      exponents_for(random, random.between(1, 2046), exponent_a, exponent_b);
      mantissa_a = sparse_mantissa(random);
      mantissa_b = sparse_mantissa(random);
      break;
    case 7:
      a = specials[random.below(specials.size())];
      b = random.coin() ? specials[random.below(specials.size())] : random.next();
      return;
    default:
      // subnormal operands
      a = pack(random.coin(), 0, random.next());
      b = random.next();
      if (random.coin()) {
        uint64_t swap = a;
        a = b;
        b = swap;
      }
      return;
  }
  a = pack(random.coin(), (uint64_t)exponent_a, mantissa_a);
  b = pack(random.coin(), (uint64_t)exponent_b, mantissa_b);
  if (random.coin()) {
    uint64_t swap = a;
    a = b;
    b = swap;
  }
}

static uint64_t read_product(Vfp64_mul& dut) { return dut.product; }

struct known_product {
  uint64_t a;
  uint64_t b;
  uint64_t product;
};

// Exact products just below 2**-1022. The first two have 53 significant bits
// and are flushed. The others round up to 2**-1022 and are kept, the last two
// at a tie.
static const known_product known_products[] = {
    {0x3FEFFFFFFFFFFFFFull, 0x0010000000000000ull, 0x0000000000000000ull},
    {0xBFEFFFFFFFFFFFFFull, 0x0010000000000000ull, 0x8000000000000000ull},
    {0x3FEFFFFFFFFFFFFEull, 0x0010000000000001ull, 0x0010000000000000ull},
    {0xBFEFFFFFFFFFFFFEull, 0x0010000000000001ull, 0x8010000000000000ull},
    {0x3FE5555555555555ull, 0x0018000000000000ull, 0x0010000000000000ull},
    {0xBFE5555555555555ull, 0x0018000000000000ull, 0x8010000000000000ull},
};

static uint64_t product_of(Vfp64_mul& dut, uint64_t a, uint64_t b) {
  dut.operand_a = a;
  dut.operand_b = b;
  dut.stage_enable = 0x1F;
  for (int stage = 0; stage < 5; stage++) {
    dut.clk = 0;
    dut.eval();
    dut.clk = 1;
    dut.eval();
  }
  return dut.product;
}

// both the multiplier and the reference must give the written answer
static int check_known_products(Vfp64_mul& dut) {
  int checked = 0;
  int failed = 0;
  for (const known_product& known : known_products) {
    fp_result want = {known.product, false, false};
    for (int order = 0; order < 2; order++) {
      uint64_t a = order ? known.b : known.a;
      uint64_t b = order ? known.a : known.b;
      fp_result reference = reference_mul(a, b);
      if (reference.bits != want.bits || reference.invalid || reference.overflow) {
        print_case("reference_mul", a, b, reference.bits, reference.invalid, reference.overflow, want);
        failed++;
      }
      uint64_t got = product_of(dut, a, b);
      if (got != want.bits || dut.invalid || dut.overflow) {
        print_case("fp64_mul", a, b, got, dut.invalid, dut.overflow, want);
        failed++;
      }
      checked++;
    }
  }
  std::printf("fp64_mul: %d known products, %d failed\n", checked, failed);
  return failed;
}

int main(int argc, char** argv) {
  uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  long random_cases = argc > 2 ? std::strtol(argv[2], nullptr, 0) : 250000;
  random_source random(seed);
  Vfp64_mul dut;
  int known_failed = check_known_products(dut);
  pipeline_checker<Vfp64_mul> checker(dut, "fp64_mul", 5, reference_mul, read_product);
  int status = run_unit(checker, "fp64_mul", 5, random, random_cases, make_case);
  return known_failed > 0 ? 1 : status;
}
