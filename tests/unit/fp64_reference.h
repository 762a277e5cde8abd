#pragma once

#include <cstdint>
#include <cstdio>
#include <vector>

typedef unsigned __int128 wide;

const uint64_t canonical_nan = 0x7FF8000000000000ull;
const uint64_t fraction_mask = 0x000FFFFFFFFFFFFFull;

struct fp_result {
  uint64_t bits;
  bool invalid;
  bool overflow;
};

struct fp_operand {
  bool sign;
  int exponent;
  uint64_t fraction;
  bool zero;
  bool infinite;
  bool nan;
  bool signaling;
};

inline fp_operand decode(uint64_t bits) {
  fp_operand x;
  x.sign = bits >> 63;
  x.exponent = (bits >> 52) & 0x7FF;
  x.fraction = bits & fraction_mask;
  x.zero = x.exponent == 0;
  x.infinite = x.exponent == 0x7FF && x.fraction == 0;
  x.nan = x.exponent == 0x7FF && x.fraction != 0;
  x.signaling = x.nan && !((x.fraction >> 51) & 1);
  return x;
}

inline uint64_t pack(bool sign, uint64_t exponent, uint64_t fraction) {
  return ((uint64_t)sign << 63) | (exponent << 52) | (fraction & fraction_mask);
}

inline int top_bit(wide value) {
  int position = -1;
  while (value) {
    value >>= 1;
    position++;
  }
  return position;
}

// Round a positive integer to 53 significant bits, ties to even, with an
// unbounded exponent. value * 2**scale is the exact magnitude. Returns the
// biased exponent and the 52 fraction bits, then applies flush and overflow.
inline fp_result round_and_pack(bool sign, wide value, int scale) {
  int position = top_bit(value);
  int shift = position - 52;
  wide mantissa;
  if (shift > 0) {
    mantissa = value >> shift;
    wide remainder = value & (((wide)1 << shift) - 1);
    wide half = (wide)1 << (shift - 1);
    if (remainder > half || (remainder == half && (mantissa & 1))) {
      mantissa++;
    }
  } else {
    mantissa = value << -shift;
  }
  if (mantissa >> 53) {
    mantissa >>= 1;
    position++;
  }
  long exponent = (long)position + scale + 1023;
  if (exponent >= 2047) {
    return {pack(sign, 0x7FF, 0), false, true};
  }
  if (exponent <= 0) {
    return {pack(sign, 0, 0), false, false};
  }
  return {pack(sign, (uint64_t)exponent, (uint64_t)mantissa), false, false};
}

inline fp_result reference_add(uint64_t bits_a, uint64_t bits_b) {
  fp_operand a = decode(bits_a);
  fp_operand b = decode(bits_b);
  if (a.nan || b.nan) {
    return {canonical_nan, a.signaling || b.signaling, false};
  }
  if (a.infinite && b.infinite) {
    if (a.sign != b.sign) {
      return {canonical_nan, true, false};
    }
    return {pack(a.sign, 0x7FF, 0), false, false};
  }
  if (a.infinite) {
    return {pack(a.sign, 0x7FF, 0), false, false};
  }
  if (b.infinite) {
    return {pack(b.sign, 0x7FF, 0), false, false};
  }
  if (a.zero && b.zero) {
    return {pack(a.sign && b.sign, 0, 0), false, false};
  }
  if (a.zero) {
    return {bits_b, false, false};
  }
  if (b.zero) {
    return {bits_a, false, false};
  }
  fp_operand large = a;
  fp_operand small = b;
  if (b.exponent > a.exponent || (b.exponent == a.exponent && b.fraction > a.fraction)) {
    large = b;
    small = a;
  }
  int distance = large.exponent - small.exponent;
  // Beyond 72 places the smaller operand is below 2**-71 of the larger and
  // can never reach half an ulp, so the larger operand is the exact answer.
  if (distance > 72) {
    return {pack(large.sign, large.exponent, large.fraction), false, false};
  }
  wide large_value = (wide)((1ull << 52) | large.fraction) << 72;
  wide small_value = (wide)((1ull << 52) | small.fraction) << (72 - distance);
  wide total = large.sign == small.sign ? large_value + small_value : large_value - small_value;
  if (total == 0) {
    return {0, false, false};
  }
  return round_and_pack(large.sign, total, large.exponent - 1023 - 52 - 72);
}

inline fp_result reference_mul(uint64_t bits_a, uint64_t bits_b) {
  fp_operand a = decode(bits_a);
  fp_operand b = decode(bits_b);
  bool sign = a.sign != b.sign;
  if (a.nan || b.nan) {
    return {canonical_nan, a.signaling || b.signaling, false};
  }
  if ((a.zero && b.infinite) || (a.infinite && b.zero)) {
    return {canonical_nan, true, false};
  }
  if (a.infinite || b.infinite) {
    return {pack(sign, 0x7FF, 0), false, false};
  }
  if (a.zero || b.zero) {
    return {pack(sign, 0, 0), false, false};
  }
  wide product = (wide)((1ull << 52) | a.fraction) * (wide)((1ull << 52) | b.fraction);
  return round_and_pack(sign, product, a.exponent + b.exponent - 2046 - 104);
}

// splitmix64
struct random_source {
  uint64_t state;
  explicit random_source(uint64_t seed) : state(seed) {}
  uint64_t next() {
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  uint64_t below(uint64_t limit) { return next() % limit; }
  long between(long low, long high) { return low + (long)below((uint64_t)(high - low + 1)); }
  bool coin() { return next() & 1; }
};

inline int clamp_exponent(long exponent) {
  if (exponent < 1) {
    return 1;
  }
  if (exponent > 2046) {
    return 2046;
  }
  return (int)exponent;
}

inline std::vector<uint64_t> directed_values() {
  return {
      0x0000000000000000ull, 0x8000000000000000ull,  // zeros
      0x7FF0000000000000ull, 0xFFF0000000000000ull,  // infinities
      0x7FF8000000000000ull, 0xFFF8000000000001ull,  // quiet nans
      0x7FF0000000000001ull, 0xFFF4000000000000ull,  // signaling nans
      0x0000000000000001ull, 0x800FFFFFFFFFFFFFull,  // subnormals
      0x0008000000000000ull,
      0x0010000000000000ull, 0x8010000000000000ull,  // smallest normals
      0x0010000000000001ull, 0x0020000000000000ull,
      0x001FFFFFFFFFFFFFull, 0x801FFFFFFFFFFFFFull,
      0x7FEFFFFFFFFFFFFFull, 0xFFEFFFFFFFFFFFFFull,  // largest normals
      0x7FE0000000000000ull, 0x7FDFFFFFFFFFFFFFull,
      0x3FF0000000000000ull, 0xBFF0000000000000ull,  // one
      0x3FF0000000000001ull, 0x3FEFFFFFFFFFFFFFull,
      0x3FF8000000000000ull, 0x4000000000000000ull,
      0x3CA0000000000000ull, 0x3CB0000000000000ull,  // 2**-53, 2**-52
      0x3CA0000000000001ull, 0xBCA0000000000000ull,
      0x1FF0000000000000ull, 0x1FF8000000000000ull,  // near the square root of the smallest normal
      0x5FE0000000000000ull, 0x5FEFFFFFFFFFFFFFull,  // near the square root of the largest
      0x2000000000000000ull, 0x6000000000000000ull,
  };
}

inline void print_case(const char* unit, uint64_t a, uint64_t b, uint64_t got, bool got_invalid,
                       bool got_overflow, const fp_result& want) {
  std::printf("%s mismatch: a=%016llx b=%016llx got=%016llx i%d o%d want=%016llx i%d o%d\n", unit,
              (unsigned long long)a, (unsigned long long)b, (unsigned long long)got, got_invalid,
              got_overflow, (unsigned long long)want.bits, want.invalid, want.overflow);
}
