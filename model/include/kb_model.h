// Keelback-od reference model
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

namespace kb {

constexpr int kScales = 9;
constexpr int kWindow = 24;
constexpr int kMaxStages = 256;
constexpr int kEarlyStages = 8;
constexpr int kResponses = 256;
constexpr int kMaxRawDetections = 256;
constexpr int kMaxRecords = 256;
constexpr int kHeaderBytes = 16;
constexpr int kRecordBytes = 16;
constexpr int kEmbeddedLines = 4;

// header flag bits
constexpr uint16_t kFlagWithheld = 1u << 0;
constexpr uint16_t kFlagLate = 1u << 1;
constexpr uint16_t kFlagOverrun = 1u << 2;
constexpr uint16_t kFlagMalformed = 1u << 3;
constexpr uint16_t kFlagDetectionLimit = 1u << 4;
constexpr uint16_t kFlagNoModel = 1u << 5;
constexpr uint16_t kFlagPreviousLost = 1u << 6;
constexpr uint16_t kFlagEngineAbort = 1u << 7;

// register values, clamped to their ranges by run_frame
struct Config {
  int width = 1280;
  int height = 720;
  int black_level = 0;
  int gain = 256;
  int gap = 20;
  bool engine_enable = true;
};

struct Stage {
  int x = 0;
  int y = 0;
  int w = 1;
  int h = 1;
  int32_t threshold = 0;
  std::array<int16_t, kResponses> responses{};
};

// stages.size() equals stage_count
struct Cascade {
  int stage_count = 0;
  std::vector<Stage> stages;
};

// raw detection: window of a scale with its final score
struct Detection {
  int scale = 0;
  int x = 0;
  int y = 0;
  int32_t score = 0;
};

struct Record {
  uint16_t full_x = 0;
  uint16_t full_y = 0;
  uint16_t size = 0;
  uint16_t x = 0;
  uint16_t y = 0;
  uint8_t scale = 0;
  uint16_t members = 0;
  int32_t score = 0;
};

struct ScaleSize {
  int width = 0;
  int height = 0;
};

// Window counts and evaluations of one scale. The row vectors have one
// entry per window row; late windows are those that evaluate stage 8.
struct ScaleLoad {
  int width = 0;
  int height = 0;
  uint64_t windows = 0;
  uint64_t late_windows = 0;
  uint64_t early_evaluations = 0;
  uint64_t late_evaluations = 0;
  std::vector<uint32_t> row_late_windows;
  std::vector<uint32_t> row_late_evaluations;
};

struct FrameResult {
  uint32_t frame_number = 0;
  uint16_t flags = 0;
  bool scanned = false;
  uint64_t windows = 0;
  uint64_t early_evaluations = 0;
  uint64_t late_evaluations = 0;
  uint64_t luma_sum = 0;
  uint64_t luma_squares = 0;
  std::vector<Detection> raw;
  std::vector<Record> records;
  std::array<ScaleLoad, kScales> scales{};
  std::vector<uint8_t> payload;
};

class FormatError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

struct Frame {
  int width = 0;
  int height = 0;
  std::vector<uint16_t> samples;
};

// pipeline
Config clamp_config(const Config& config);
std::array<ScaleSize, kScales> scale_sizes(int width, int height);
FrameResult run_frame(const Config& config, const Cascade* cascade,
                      const std::vector<uint16_t>& raw10, int width, int height,
                      uint32_t frame_number);

// embedded data
uint32_t crc32(const uint8_t* data, size_t length, uint32_t state = 0xFFFFFFFFu);
std::array<uint8_t, kRecordBytes> record_bytes(const Record& record);
std::array<uint8_t, kHeaderBytes> header_bytes(uint32_t frame_number, uint16_t flags,
                                               const std::vector<Record>& records);
std::array<uint8_t, kHeaderBytes> withheld_header(uint32_t frame_number, uint16_t flags);
std::vector<uint8_t> build_payload(uint32_t frame_number, uint16_t flags,
                                   const std::vector<Record>& records, int width);
int record_capacity(int width);

// files
std::vector<Frame> read_pgm(const std::string& path);
std::vector<Frame> parse_pgm(const std::vector<uint8_t>& bytes, const std::string& name);
void write_pgm(const std::string& path, const Frame& frame, const std::string& comment = "");
Cascade read_cascade(const std::string& path);
Cascade parse_cascade(const std::string& text, const std::string& name);
std::string format_cascade(const Cascade& cascade);
void write_cascade(const std::string& path, const Cascade& cascade);

}  // namespace kb
