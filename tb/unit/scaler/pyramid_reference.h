// Reference pyramid for the unit testbenches
#pragma once

#include <algorithm>
#include <cstdint>
#include <vector>

#include "lanczos_table.h"

inline int shrink(int side) {
  int n = 0;
  while (2 * (n + 1) * (n + 1) <= side * side) ++n;
  return n;
}

struct Image {
  int width = 0;
  int height = 0;
  std::vector<uint8_t> pixels;
  uint8_t at(int x, int y) const { return pixels[size_t(y) * width + x]; }
};

inline int floor_div256(int value) { return value >= 0 ? value / 256 : -((-value + 255) / 256); }

inline uint8_t filter(const int taps[6], int phase) {
  int sum = 0;
  for (int t = 0; t < 6; ++t) sum += kb::kLanczosCoeff[phase][t] * taps[t];
  int value = floor_div256(sum + 128);
  return uint8_t(value < 0 ? 0 : value > 255 ? 255 : value);
}

inline Image scale_down(const Image& source) {
  Image middle;
  middle.width = shrink(source.width);
  middle.height = source.height;
  middle.pixels.resize(size_t(middle.width) * middle.height);
  for (int y = 0; y < source.height; ++y) {
    for (int i = 0; i < middle.width; ++i) {
      int64_t position = 13573 + int64_t(92682) * i;
      int n = int(position >> 16);
      int phase = int(position >> 11) & 31;
      int taps[6];
      for (int t = 0; t < 6; ++t) {
        int x = std::min(std::max(n - 2 + t, 0), source.width - 1);
        taps[t] = source.at(x, y);
      }
      middle.pixels[size_t(y) * middle.width + i] = filter(taps, phase);
    }
  }
  Image result;
  result.width = middle.width;
  result.height = shrink(source.height);
  result.pixels.resize(size_t(result.width) * result.height);
  for (int j = 0; j < result.height; ++j) {
    int64_t position = 13573 + int64_t(92682) * j;
    int n = int(position >> 16);
    int phase = int(position >> 11) & 31;
    for (int x = 0; x < result.width; ++x) {
      int taps[6];
      for (int t = 0; t < 6; ++t) {
        int y = std::min(std::max(n - 2 + t, 0), middle.height - 1);
        taps[t] = middle.at(x, y);
      }
      result.pixels[size_t(j) * result.width + x] = filter(taps, phase);
    }
  }
  return result;
}

