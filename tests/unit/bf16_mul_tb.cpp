// =============================================================================
// bf16_mul_tb.cpp
// Unit bench for the BF16 product against a C++ golden
// =============================================================================

#include "Vbf16_mul_tb.h"
#include "verilated.h"

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <random>

// -----------------------------------------------------------------------------
// Golden
// -----------------------------------------------------------------------------
static uint32_t golden_mul(uint16_t a, uint16_t b) {
  uint32_t sign = ((a ^ b) & 0x8000u) << 16;
  int ea = (a >> 7) & 0xFF;
  int eb = (b >> 7) & 0xFF;
  bool a_nan = ea == 0xFF && (a & 0x7F) != 0;
  bool b_nan = eb == 0xFF && (b & 0x7F) != 0;
  bool a_inf = ea == 0xFF && (a & 0x7F) == 0;
  bool b_inf = eb == 0xFF && (b & 0x7F) == 0;
  bool a_zero = ea == 0;
  bool b_zero = eb == 0;
  if (a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf)) {
    return 0x7FC00000u;
  }
  if (a_inf || b_inf) {
    return sign | 0x7F800000u;
  }
  if (a_zero || b_zero) {
    return sign;
  }
  double va = std::ldexp(1.0 + (a & 0x7F) / 128.0, ea - 127);
  double vb = std::ldexp(1.0 + (b & 0x7F) / 128.0, eb - 127);
  double exact = va * vb;
  if (exact < std::ldexp(1.0, -126)) {
    return sign;
  }
  if (exact >= std::ldexp(1.0, 128)) {
    return sign | 0x7F800000u;
  }
  float rounded = (float)exact;
  uint32_t bits;
  std::memcpy(&bits, &rounded, 4);
  return sign | bits;
}

// -----------------------------------------------------------------------------
// Run
// -----------------------------------------------------------------------------
int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Vbf16_mul_tb dut;
  std::mt19937 rng(99);
  long errors = 0;
  long checked = 0;

  // Every exponent pair with random fractions and signs, plus random words
  for (int ea = 0; ea < 256; ea++) {
    for (int eb = 0; eb < 256; eb++) {
      for (int k = 0; k < 24; k++) {
        uint16_t a = (uint16_t)((rng() & 0x807Fu) | (ea << 7));
        uint16_t b = (uint16_t)((rng() & 0x807Fu) | (eb << 7));
        if (k == 0) {
          a &= 0x8780u | (ea << 7);
          b &= 0x8780u | (eb << 7);
        }
        dut.a = a;
        dut.b = b;
        dut.eval();
        uint32_t want = golden_mul(a, b);
        checked++;
        if (dut.product != want) {
          if (errors < 20) {
            std::printf("MISMATCH a=%04x b=%04x got=%08x want=%08x\n", a, b, dut.product, want);
          }
          errors++;
        }
      }
    }
  }

  std::printf("bf16_mul: %ld checked, %ld mismatches\n", checked, errors);
  std::printf(errors == 0 ? "PASS\n" : "FAIL\n");
  return errors == 0 ? 0 : 1;
}
