// Frame and cascade files
#include <cctype>
#include <fstream>
#include <iterator>
#include <sstream>

#include "kb_internal.h"
#include "kb_model.h"

namespace kb {

namespace {

std::vector<uint8_t> read_bytes(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw FormatError(path + ": cannot open");
  return std::vector<uint8_t>(std::istreambuf_iterator<char>(in), std::istreambuf_iterator<char>());
}

void write_bytes(const std::string& path, const std::string& bytes) {
  std::ofstream out(path, std::ios::binary);
  out.write(bytes.data(), static_cast<std::streamsize>(bytes.size()));
  if (!out) throw FormatError(path + ": cannot write");
}

// PGM header reader: whitespace and comments between fields
class HeaderReader {
 public:
  HeaderReader(const std::vector<uint8_t>& bytes, size_t at, const std::string& name)
      : bytes_(bytes), at_(at), name_(name) {}

  int number(const char* field) {
    skip();
    long value = 0;
    size_t digits = 0;
    while (at_ < bytes_.size() && std::isdigit(bytes_[at_])) {
      value = value * 10 + (bytes_[at_++] - '0');
      if (value > 1000000) fail(std::string("PGM ") + field + " too large");
      ++digits;
    }
    if (digits == 0) fail(std::string("PGM ") + field + " missing");
    return static_cast<int>(value);
  }

  // exactly one whitespace byte before the samples
  size_t end_of_header() {
    if (at_ >= bytes_.size() || !std::isspace(bytes_[at_])) fail("PGM header not ended by whitespace");
    return at_ + 1;
  }

  [[noreturn]] void fail(const std::string& message) const {
    throw FormatError(name_ + ": byte " + std::to_string(at_) + ": " + message);
  }

 private:
  void skip() {
    while (at_ < bytes_.size()) {
      if (bytes_[at_] == '#') {
        while (at_ < bytes_.size() && bytes_[at_] != '\n') ++at_;
      } else if (std::isspace(bytes_[at_])) {
        ++at_;
      } else {
        break;
      }
    }
  }

  const std::vector<uint8_t>& bytes_;
  size_t at_;
  const std::string& name_;
};

[[noreturn]] void line_error(const std::string& name, int line, const std::string& message) {
  throw FormatError(name + ":" + std::to_string(line) + ": " + message);
}

bool parse_int(const std::string& token, long low, long high, long& value) {
  size_t i = 0;
  bool negative = false;
  if (i < token.size() && (token[i] == '-' || token[i] == '+')) negative = token[i++] == '-';
  if (i == token.size()) return false;
  long magnitude = 0;
  for (; i < token.size(); ++i) {
    if (!std::isdigit(static_cast<unsigned char>(token[i]))) return false;
    magnitude = magnitude * 10 + (token[i] - '0');
    if (magnitude > 1000000000L) return false;
  }
  value = negative ? -magnitude : magnitude;
  return value >= low && value <= high;
}

}  // namespace

std::vector<Frame> parse_pgm(const std::vector<uint8_t>& bytes, const std::string& name) {
  std::vector<Frame> frames;
  size_t at = 0;
  while (at < bytes.size()) {
    if (bytes.size() - at < 2 || bytes[at] != 'P' || bytes[at + 1] != '5')
      throw FormatError(name + ": byte " + std::to_string(at) + ": not a binary PGM (P5)");
    HeaderReader header(bytes, at + 2, name);
    Frame frame;
    frame.width = header.number("width");
    frame.height = header.number("height");
    const int maxval = header.number("maxval");
    if (frame.width < 1 || frame.height < 1) header.fail("empty image");
    if (maxval != 1023) header.fail("maxval " + std::to_string(maxval) + ", expected 1023");
    at = header.end_of_header();

    const size_t count = static_cast<size_t>(frame.width) * frame.height;
    if (bytes.size() - at < 2 * count)
      throw FormatError(name + ": frame " + std::to_string(frames.size()) + " truncated");
    frame.samples.resize(count);
    for (size_t i = 0; i < count; ++i, at += 2) {
      const uint16_t value = static_cast<uint16_t>((bytes[at] << 8) | bytes[at + 1]);
      if (value > 1023)
        throw FormatError(name + ": frame " + std::to_string(frames.size()) + " sample " +
                          std::to_string(i) + " exceeds 1023");
      frame.samples[i] = value;
    }
    frames.push_back(std::move(frame));
  }
  if (frames.empty()) throw FormatError(name + ": no frame");
  return frames;
}

std::vector<Frame> read_pgm(const std::string& path) { return parse_pgm(read_bytes(path), path); }

void write_pgm(const std::string& path, const Frame& frame, const std::string& comment) {
  std::string bytes = "P5\n";
  if (!comment.empty()) bytes += "# " + comment + "\n";
  bytes += std::to_string(frame.width) + " " + std::to_string(frame.height) + "\n1023\n";
  for (uint16_t value : frame.samples) {
    bytes.push_back(static_cast<char>(value >> 8));
    bytes.push_back(static_cast<char>(value & 0xFF));
  }
  write_bytes(path, bytes);
}

Cascade parse_cascade(const std::string& text, const std::string& name) {
  Cascade cascade;
  bool have_count = false;
  int line_number = 0;
  std::istringstream lines(text);
  std::string line;

  while (std::getline(lines, line)) {
    ++line_number;
    std::istringstream fields(line);
    std::vector<std::string> tokens{std::istream_iterator<std::string>(fields),
                                    std::istream_iterator<std::string>()};
    if (tokens.empty() || tokens[0][0] == '#') continue;

    // read the cascade line
    if (!have_count) {
      long count = 0;
      if (tokens[0] != "cascade") line_error(name, line_number, "expected 'cascade T'");
      if (tokens.size() != 2 || !parse_int(tokens[1], 1, kMaxStages, count))
        line_error(name, line_number, "stage count must be one integer from 1 to 256");
      cascade.stage_count = static_cast<int>(count);
      have_count = true;
      continue;
    }

    // read a stage line: stage t X Y w h threshold r0 .. r255
    const int index = static_cast<int>(cascade.stages.size());
    if (tokens[0] != "stage") line_error(name, line_number, "expected 'stage'");
    if (index >= cascade.stage_count)
      line_error(name, line_number, "more stages than the cascade line gives");
    if (tokens.size() != 7 + kResponses)
      line_error(name, line_number, "stage line has " + std::to_string(tokens.size()) +
                                        " fields, expected " + std::to_string(7 + kResponses));
    long values[6] = {};
    const long low[6] = {0, 0, 0, 1, 1, -131072};
    const long high[6] = {kMaxStages - 1, kWindow - 1, kWindow - 1, 2, 2, 131071};
    const char* names[6] = {"stage index", "X", "Y", "w", "h", "threshold"};
    for (int f = 0; f < 6; ++f)
      if (!parse_int(tokens[1 + f], low[f], high[f], values[f]))
        line_error(name, line_number, std::string("bad ") + names[f] + " '" + tokens[1 + f] + "'");
    if (values[0] != index)
      line_error(name, line_number, "stage " + std::to_string(values[0]) + " out of order, expected " +
                                        std::to_string(index));

    Stage stage;
    stage.x = static_cast<int>(values[1]);
    stage.y = static_cast<int>(values[2]);
    stage.w = static_cast<int>(values[3]);
    stage.h = static_cast<int>(values[4]);
    stage.threshold = static_cast<int32_t>(values[5]);
    if (!feature_fits(stage.x, stage.y, stage.w, stage.h))
      line_error(name, line_number, "feature cells leave the 24 x 24 window");
    for (int r = 0; r < kResponses; ++r) {
      long response = 0;
      if (!parse_int(tokens[7 + r], -256, 255, response))
        line_error(name, line_number, "bad response " + std::to_string(r) + " '" + tokens[7 + r] + "'");
      stage.responses[r] = static_cast<int16_t>(response);
    }
    cascade.stages.push_back(stage);
  }

  if (!have_count) line_error(name, line_number, "no 'cascade T' line");
  if (static_cast<int>(cascade.stages.size()) != cascade.stage_count)
    line_error(name, line_number, "end of file after " + std::to_string(cascade.stages.size()) +
                                      " of " + std::to_string(cascade.stage_count) + " stages");
  return cascade;
}

Cascade read_cascade(const std::string& path) {
  const std::vector<uint8_t> bytes = read_bytes(path);
  return parse_cascade(std::string(bytes.begin(), bytes.end()), path);
}

std::string format_cascade(const Cascade& cascade) {
  std::ostringstream out;
  out << "cascade " << cascade.stage_count << "\n";
  for (size_t t = 0; t < cascade.stages.size(); ++t) {
    const Stage& stage = cascade.stages[t];
    out << "stage " << t << " " << stage.x << " " << stage.y << " " << stage.w << " " << stage.h << " "
        << stage.threshold;
    for (int16_t response : stage.responses) out << " " << response;
    out << "\n";
  }
  return out.str();
}

void write_cascade(const std::string& path, const Cascade& cascade) {
  write_bytes(path, format_cascade(cascade));
}

}  // namespace kb
