#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>

#include "Vdecode_select.h"
#include "verilated.h"

namespace {

constexpr int kIndexBits = 9;
constexpr int kWindowBits = 40;
constexpr uint64_t kWindowMask = (uint64_t(1) << kWindowBits) - 1;
constexpr int kRandomWindows = 256;
const char* const kTableNames[3] = {"root", "dist", "long"};

int passed = 0;
int failed = 0;

void result(bool ok, const std::string& name, const std::string& detail) {
  std::printf("%s %s%s%s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : ": ",
              detail.c_str());
  (ok ? passed : failed)++;
}

struct Inputs {
  uint64_t window = 0;
  int count[3] = {0, 0, 0};
  int use_table = 0;
  int inject = 0;
};

// REFERENCE
// The function of the interface, with every table term ORed in.
int expected(const Inputs& in) {
  int address = in.inject;
  for (int t = 0; t < 3; t++)
    if (in.use_table & (1 << t)) address |= int((in.window >> in.count[t]) & ((1 << kIndexBits) - 1));
  return address;
}

class Bench {
 public:
  Bench() : dut_(new Vdecode_select) {}
  ~Bench() {
    dut_->final();
    delete dut_;
  }

  int apply(const Inputs& in) {
    dut_->window = in.window;
    dut_->count_root = in.count[0];
    dut_->count_dist = in.count[1];
    dut_->count_long = in.count[2];
    dut_->use_table = in.use_table;
    dut_->inject = in.inject;
    dut_->eval();
    return dut_->address;
  }

 private:
  Vdecode_select* dut_;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint32_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--seed" && i + 1 < argc) seed = uint32_t(std::atoi(argv[++i]));
  }
  std::mt19937_64 rng(seed);
  Bench bench;

  // ONE TABLE IN USE
  // Every count of each table, with a walking one, a walking zero and random
  // windows, and random counts on the other two tables' pins.
  for (int t = 0; t < 3; t++) {
    for (int count = 0; count < 32; count++) {
      int checks = 0, errors = 0;
      char first[160] = "";
      for (int k = 0; k < 2 * kWindowBits + kRandomWindows; k++) {
        Inputs in;
        if (k < kWindowBits) in.window = uint64_t(1) << k;
        else if (k < 2 * kWindowBits) in.window = kWindowMask ^ (uint64_t(1) << (k - kWindowBits));
        else in.window = rng() & kWindowMask;
        for (int other = 0; other < 3; other++) in.count[other] = int(rng() % 32);
        in.count[t] = count;
        in.use_table = 1 << t;
        int want = expected(in);
        int got = bench.apply(in);
        checks++;
        if (got != want && errors++ == 0)
          std::snprintf(first, sizeof first, "window 0x%010llx: address 0x%03x, expected 0x%03x",
                        static_cast<unsigned long long>(in.window), got, want);
      }
      std::string name = std::string(kTableNames[t]) + " count " + std::to_string(count);
      result(errors == 0, name,
             errors ? std::to_string(errors) + " of " + std::to_string(checks) + " wrong, first " + first
                    : std::to_string(checks) + " windows");
    }
  }

  // NO TABLE IN USE
  // Every inject value, with random windows and counts on all pins.
  {
    int errors = 0;
    char first[160] = "";
    for (int inject = 0; inject < (1 << kIndexBits); inject++) {
      Inputs in;
      in.window = rng() & kWindowMask;
      for (int t = 0; t < 3; t++) in.count[t] = int(rng() % 32);
      in.inject = inject;
      int want = expected(in);
      int got = bench.apply(in);
      if (got != want && errors++ == 0)
        std::snprintf(first, sizeof first, "inject 0x%03x: address 0x%03x", inject, got);
    }
    result(errors == 0, "inject", errors ? std::to_string(errors) + " wrong, first " + first : "512 values");
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
