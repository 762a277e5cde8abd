#pragma once

#include <cstdio>
#include <vector>

#include "fp64_reference.h"

struct pipeline_entry {
  bool valid;
  uint64_t a;
  uint64_t b;
  fp_result want;
};

// Drives one operation per cycle and models every register bank as a copy of
// the bank before it, loaded when its enable bit is set. The output is checked
// in every cycle in which the last bank holds a known operation.
template <typename Dut>
class pipeline_checker {
 public:
  pipeline_checker(Dut& dut, const char* name, int stages, fp_result (*reference)(uint64_t, uint64_t),
                   uint64_t (*result)(Dut&))
      : dut_(dut), name_(name), reference_(reference), result_(result), banks_(stages) {
    for (pipeline_entry& bank : banks_) {
      bank.valid = false;
    }
    dut_.clk = 0;
    dut_.eval();
  }

  void cycle(uint64_t a, uint64_t b, unsigned enable) {
    dut_.operand_a = a;
    dut_.operand_b = b;
    dut_.stage_enable = enable;
    dut_.clk = 0;
    dut_.eval();
    dut_.clk = 1;
    dut_.eval();

    int last = (int)banks_.size() - 1;
    for (int stage = last; stage >= 0; stage--) {
      if (!((enable >> stage) & 1)) {
        continue;
      }
      if (stage == 0) {
        banks_[0] = {true, a, b, reference_(a, b)};
      } else {
        banks_[stage] = banks_[stage - 1];
      }
    }

    const pipeline_entry& out = banks_[last];
    if (!out.valid) {
      return;
    }
    uint64_t got = result_(dut_);
    bool got_invalid = dut_.invalid;
    bool got_overflow = dut_.overflow;
    bool match = got == out.want.bits && got_invalid == out.want.invalid && got_overflow == out.want.overflow;
    bool fresh = (enable >> last) & 1;
    if (match) {
      passed_ += fresh;
      return;
    }
    failed_++;
    if (failed_ <= 20) {
      print_case(name_, out.a, out.b, got, got_invalid, got_overflow, out.want);
    }
  }

  long passed() const { return passed_; }
  long failed() const { return failed_; }

 private:
  Dut& dut_;
  const char* name_;
  fp_result (*reference_)(uint64_t, uint64_t);
  uint64_t (*result_)(Dut&);
  std::vector<pipeline_entry> banks_;
  long passed_ = 0;
  long failed_ = 0;
};

// Directed pairs in both orders, then random cases with every bank enabled,
// then random cases under random enables. Returns the process exit code.
template <typename Dut>
int run_unit(pipeline_checker<Dut>& checker, const char* name, int stages, random_source& random,
             long random_cases, void (*make_case)(random_source&, uint64_t&, uint64_t&)) {
  unsigned all = (1u << stages) - 1;
  std::vector<uint64_t> values = directed_values();
  for (uint64_t a : values) {
    for (uint64_t b : values) {
      checker.cycle(a, b, all);
    }
  }

  uint64_t a = 0;
  uint64_t b = 0;
  for (long index = 0; index < random_cases; index++) {
    make_case(random, a, b);
    checker.cycle(a, b, all);
  }

  for (long index = 0; index < random_cases / 4; index++) {
    make_case(random, a, b);
    unsigned enable = 0;
    for (int stage = 0; stage < stages; stage++) {
      enable |= (random.below(4) != 0) << stage;
    }
    checker.cycle(a, b, enable);
  }

  for (int flush = 0; flush < stages; flush++) {
    checker.cycle(0, 0, all);
  }

  std::printf("%s: %ld passed, %ld failed\n", name, checker.passed(), checker.failed());
  return checker.failed() == 0 && checker.passed() > random_cases ? 0 : 1;
}
