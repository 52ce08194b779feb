// Model internals for tests and generators
#pragma once

#include <cstdint>
#include <vector>

#include "kb_model.h"

namespace kb {

struct Image {
  int width = 0;
  int height = 0;
  std::vector<uint8_t> pixels;
  uint8_t at(int x, int y) const { return pixels[static_cast<size_t>(y) * width + x]; }
};

struct FullRect {
  int x = 0;
  int y = 0;
  int size = 0;
};

// One scale with its cell-sum images for w, h in {1, 2}. Sums that would
// read past the right or bottom edge are never used by a legal feature.
struct CellSums {
  int width = 0;
  int height = 0;
  std::vector<uint16_t> sums[2][2];
  const uint16_t* plane(int w, int h) const { return sums[w - 1][h - 1].data(); }
};

uint8_t luma(int raw, int black_level, int gain);
Image luma_image(const std::vector<uint16_t>& raw10, int width, int height, int black_level,
                 int gain);
void lanczos_pass(const uint8_t* source, int source_length, int source_stride, uint8_t* out,
                  int out_length, int out_stride);
Image downscale(const Image& source, int out_width, int out_height);
std::array<Image, kScales> build_pyramid(const Image& scale0);
CellSums cell_sums(const Image& image);

int lbp_code(const Image& image, int window_x, int window_y, const Stage& stage);
int lbp_code(const CellSums& sums, int window_x, int window_y, const Stage& stage);
bool feature_fits(int x, int y, int w, int h);

FullRect full_rect(int scale, int x, int y);
bool linked(const Detection& a, const Detection& b);
bool better(const Detection& a, const Detection& b);
std::vector<Record> group_detections(const std::vector<Detection>& raw);

// flags, grouping and payload from raw detections already in result
void finish_frame(FrameResult& result, int width);

}  // namespace kb
