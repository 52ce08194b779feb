// CRC-32 byte engine testbench
#include <cstdio>
#include <random>

#include "Vkb_crc32.h"
#include "meta_reference.h"
#include "verilated.h"

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Vkb_crc32 top;
  std::mt19937 random(99);
  int passed = 0, failed = 0;
  auto tick = [&]() {
    top.clk = 0;
    top.eval();
    top.clk = 1;
    top.eval();
  };
  auto result = [&](bool ok, const char *name) {
    std::printf("%s %s\n", ok ? "PASS" : "FAIL", name);
    ok ? passed++ : failed++;
  };

  top.rst = 1;
  top.load = 0;
  top.update = 0;
  tick();
  top.rst = 0;
  tick();
  result(top.state == 0xFFFFFFFFu, "reset value");

  // check the standard check string
  for (const char *text = "123456789"; *text; text++) {
    top.update = 1;
    top.data = static_cast<uint8_t>(*text);
    tick();
  }
  top.update = 0;
  tick();
  result((~top.state) == 0xCBF43926u, "check value of 123456789");

  // check random streams with loads and idle cycles
  std::printf("crc: random streams\n");
  bool ok = true;
  uint32_t expected = top.state;
  for (int cycle = 0; cycle < 20000; cycle++) {
    top.load = random() % 97 == 0;
    top.load_value = random();
    top.update = random() % 3 != 0;
    top.data = random();
    if (top.load)
      expected = top.load_value;
    else if (top.update)
      expected = meta::crc_byte(expected, top.data);
    tick();
    ok = ok && top.state == expected;
  }
  result(ok, "20000 random cycles");

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
