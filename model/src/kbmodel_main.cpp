// kbmodel command line
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <string>
#include <vector>

#include "kb_model.h"

namespace {

void usage() {
  std::fprintf(stderr,
               "usage: kbmodel [--cascade FILE] [--width W --height H] [--black B] [--gain G]\n"
               "               [--gap G] [--frame-number N] [--engine-disable] [--raw]\n"
               "               [--no-payload] [--load-profile FILE.csv] FRAME.pgm...\n");
}

bool integer_option(const char* text, int low, int high, int& value) {
  char* end = nullptr;
  const long parsed = std::strtol(text, &end, 0);
  if (end == text || *end != '\0' || parsed < low || parsed > high) return false;
  value = static_cast<int>(parsed);
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  kb::Config config;
  std::string cascade_path;
  std::string profile_path;
  std::vector<std::string> frame_paths;
  bool fixed_width = false;
  bool fixed_height = false;
  bool print_raw = false;
  bool print_payload = true;
  uint32_t first_frame = 0;

  // parse options
  for (int i = 1; i < argc; ++i) {
    const std::string option = argv[i];
    const bool has_value = i + 1 < argc;
    int value = 0;
    auto number = [&](int low, int high) {
      if (!has_value || !integer_option(argv[++i], low, high, value)) {
        std::fprintf(stderr, "kbmodel: %s needs an integer from %d to %d\n", option.c_str(), low, high);
        std::exit(2);
      }
      return value;
    };
    if (option == "--cascade" && has_value) {
      cascade_path = argv[++i];
    } else if (option == "--load-profile" && has_value) {
      profile_path = argv[++i];
    } else if (option == "--width") {
      config.width = number(1, 65535);
      fixed_width = true;
    } else if (option == "--height") {
      config.height = number(1, 65535);
      fixed_height = true;
    } else if (option == "--black") {
      config.black_level = number(0, 65535);
    } else if (option == "--gain") {
      config.gain = number(0, 65535);
    } else if (option == "--gap") {
      config.gap = number(0, 65535);
    } else if (option == "--frame-number" && has_value) {
      char* end = nullptr;
      const unsigned long long parsed = std::strtoull(argv[++i], &end, 0);
      if (*end != '\0' || end == argv[i] || parsed > 0xFFFFFFFFull) {
        std::fprintf(stderr, "kbmodel: --frame-number needs an integer from 0 to 4294967295\n");
        return 2;
      }
      first_frame = static_cast<uint32_t>(parsed);
    } else if (option == "--engine-disable") {
      config.engine_enable = false;
    } else if (option == "--raw") {
      print_raw = true;
    } else if (option == "--no-payload") {
      print_payload = false;
    } else if (option.rfind("--", 0) == 0) {
      usage();
      return 2;
    } else {
      frame_paths.push_back(option);
    }
  }
  if (frame_paths.empty()) {
    usage();
    return 2;
  }

  try {
    kb::Cascade cascade;
    if (!cascade_path.empty()) cascade = kb::read_cascade(cascade_path);

    std::FILE* profile = nullptr;
    if (!profile_path.empty()) {
      profile = std::fopen(profile_path.c_str(), "w");
      if (!profile) throw kb::FormatError(profile_path + ": cannot write");
      std::fprintf(profile, "frame,scale,row,windows,late_windows,late_evaluations\n");
    }

    uint32_t frame_number = first_frame;
    for (const std::string& path : frame_paths) {
      for (const kb::Frame& frame : kb::read_pgm(path)) {
        kb::Config frame_config = config;
        if (!fixed_width) frame_config.width = frame.width;
        if (!fixed_height) frame_config.height = frame.height;
        const kb::FrameResult result =
            kb::run_frame(frame_config, cascade_path.empty() ? nullptr : &cascade, frame.samples,
                          frame.width, frame.height, frame_number);

        std::printf("frame %u flags 0x%04x records %zu raw %zu early %llu late %llu\n",
                    result.frame_number, result.flags, result.records.size(), result.raw.size(),
                    static_cast<unsigned long long>(result.early_evaluations),
                    static_cast<unsigned long long>(result.late_evaluations));
        if (print_raw)
          for (const kb::Detection& d : result.raw)
            std::printf("raw %d %d %d %d\n", d.scale, d.x, d.y, d.score);
        if (print_payload) {
          for (size_t at = 0; at < result.payload.size(); at += 32) {
            std::printf("payload");
            for (size_t i = at; i < at + 32 && i < result.payload.size(); ++i)
              std::printf("%s%02x", i == at ? " " : "", result.payload[i]);
            std::printf("\n");
          }
        }

        if (profile && result.scanned) {
          for (int k = 0; k < kb::kScales; ++k) {
            const kb::ScaleLoad& load = result.scales[k];
            for (size_t row = 0; row < load.row_late_windows.size(); ++row)
              std::fprintf(profile, "%u,%d,%zu,%d,%u,%u\n", result.frame_number, k, row,
                           load.width - kb::kWindow + 1, load.row_late_windows[row],
                           load.row_late_evaluations[row]);
          }
        }
        ++frame_number;
      }
    }
    if (profile && std::fclose(profile) != 0) throw kb::FormatError(profile_path + ": cannot write");
  } catch (const std::exception& error) {
    std::fprintf(stderr, "kbmodel: %s\n", error.what());
    return 1;
  }
  return 0;
}
