// =============================================================================
// fp32_add_tb.cpp
// Unit bench for sge_fp32_add against a C++ golden
// =============================================================================

#include "Vsge_fp32_add.h"
#include "verilated.h"

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <random>

// -----------------------------------------------------------------------------
// Golden
// -----------------------------------------------------------------------------
static float as_float(uint32_t bits) {
  float value;
  std::memcpy(&value, &bits, 4);
  return value;
}

static uint32_t as_bits(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, 4);
  return bits;
}

static bool is_nan(uint32_t x) { return ((x >> 23) & 0xFF) == 0xFF && (x & 0x7FFFFF) != 0; }
static bool is_inf(uint32_t x) { return ((x >> 23) & 0xFF) == 0xFF && (x & 0x7FFFFF) == 0; }

static uint32_t flush_input(uint32_t x) {
  if (((x >> 23) & 0xFF) == 0) {
    return x & 0x80000000u;
  }
  return x;
}

// A double holds the sum of two floats closely enough that rounding it once more
// to 24 bits gives the correctly rounded sum (53 >= 2 * 24 + 2).
static uint32_t golden_add(uint32_t a, uint32_t b) {
  a = flush_input(a);
  b = flush_input(b);
  if (is_nan(a) || is_nan(b)) {
    return 0x7FC00000u;
  }
  if (is_inf(a) && is_inf(b)) {
    return ((a ^ b) & 0x80000000u) ? 0x7FC00000u : a;
  }
  if (is_inf(a)) {
    return a;
  }
  if (is_inf(b)) {
    return b;
  }
  double exact = (double)as_float(a) + (double)as_float(b);
  if (exact == 0.0) {
    return std::signbit(exact) ? 0x80000000u : 0u;
  }
  int exponent;
  double fraction = std::frexp(exact, &exponent);
  double scaled = std::nearbyint(std::ldexp(fraction, 24));
  double rounded = std::ldexp(scaled, exponent - 24);
  uint32_t sign = std::signbit(rounded) ? 0x80000000u : 0u;
  double magnitude = std::fabs(rounded);
  if (magnitude < std::ldexp(1.0, -126)) {
    return sign;
  }
  if (magnitude >= std::ldexp(1.0, 128)) {
    return sign | 0x7F800000u;
  }
  return as_bits((float)rounded);
}

// -----------------------------------------------------------------------------
// Stimulus
// -----------------------------------------------------------------------------
static std::mt19937_64 rng(12345);

static uint32_t random_word() { return (uint32_t)rng(); }

static uint32_t random_with_exponent(int lo, int hi) {
  uint32_t exponent = lo + (uint32_t)(rng() % (uint64_t)(hi - lo + 1));
  return (random_word() & 0x807FFFFFu) | (exponent << 23);
}

static uint32_t special_value() {
  static const uint32_t table[] = {
    0x00000000u, 0x80000000u, 0x7F800000u, 0xFF800000u, 0x7FC00000u, 0xFFC00001u,
    0x7F800001u, 0x00000001u, 0x807FFFFFu, 0x00800000u, 0x80800000u, 0x7F7FFFFFu,
    0xFF7FFFFFu, 0x3F800000u, 0xBF800000u, 0x00FFFFFFu, 0x7F000000u, 0x33800000u
  };
  return table[rng() % (sizeof(table) / sizeof(table[0]))];
}

static void make_pair(int kind, uint32_t &a, uint32_t &b) {
  switch (kind) {
    case 0:
      a = random_word();
      b = random_word();
      break;
    case 1: {
      a = random_with_exponent(1, 254);
      int spread = (int)(rng() % 30);
      int exponent = (int)((a >> 23) & 0xFF) + (int)(rng() % (2 * spread + 1)) - spread;
      if (exponent < 1) exponent = 1;
      if (exponent > 254) exponent = 254;
      b = (random_word() & 0x807FFFFFu) | ((uint32_t)exponent << 23);
      break;
    }
    case 2: {
      a = random_with_exponent(1, 254);
      uint32_t delta = (uint32_t)(rng() % 8);
      b = (a ^ 0x80000000u) + ((rng() & 1) ? delta : (uint32_t)(-(int32_t)delta));
      if (rng() & 1) {
        b = (b & 0xFF800000u) | (random_word() & 0x7FFFFFu);
      }
      break;
    }
    case 3:
      a = random_with_exponent(240, 254);
      b = random_with_exponent(240, 254);
      break;
    case 4:
      a = random_with_exponent(0, 30);
      b = random_with_exponent(0, 30);
      break;
    case 5: {
      a = random_with_exponent(1, 254);
      int distance = 22 + (int)(rng() % 6);
      int exponent = (int)((a >> 23) & 0xFF) - distance;
      if (exponent < 1) exponent = 1;
      b = (rng() & 1 ? 0x80000000u : 0u) | ((uint32_t)exponent << 23) |
          (rng() & 1 ? 0u : (uint32_t)(rng() & 0x7FFFFFu));
      break;
    }
    case 6:
      a = special_value();
      b = (rng() & 1) ? special_value() : random_word();
      if (rng() & 1) std::swap(a, b);
      break;
    default: {
      a = random_with_exponent(1, 254) & 0xFFFF0000u;
      b = random_with_exponent(1, 254) & 0xFFFF0000u;
      break;
    }
  }
}

// -----------------------------------------------------------------------------
// Run
// -----------------------------------------------------------------------------
int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  long count = 2000000;
  for (int i = 1; i < argc; i++) {
    if (std::strncmp(argv[i], "+count=", 7) == 0) {
      count = std::atol(argv[i] + 7);
    }
  }

  Vsge_fp32_add dut;
  std::deque<uint32_t> expected;
  std::deque<std::pair<uint32_t, uint32_t>> operands;
  long errors = 0;
  long checked = 0;

  for (long cycle = 0; cycle < count + 3; cycle++) {
    uint32_t a = 0;
    uint32_t b = 0;
    make_pair((int)(cycle % 8), a, b);
    dut.a = a;
    dut.b = b;
    dut.clk = 0;
    dut.eval();
    dut.clk = 1;
    dut.eval();
    expected.push_back(golden_add(a, b));
    operands.push_back({a, b});
    if (expected.size() >= 3) {
      uint32_t want = expected.front();
      auto pair = operands.front();
      expected.pop_front();
      operands.pop_front();
      checked++;
      if (dut.sum != want) {
        if (errors < 20) {
          std::printf("MISMATCH a=%08x b=%08x got=%08x want=%08x\n", pair.first, pair.second, dut.sum, want);
        }
        errors++;
      }
    }
  }

  std::printf("fp32_add: %ld checked, %ld mismatches\n", checked, errors);
  std::printf(errors == 0 ? "PASS\n" : "FAIL\n");
  return errors == 0 ? 0 : 1;
}
