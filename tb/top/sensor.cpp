// Sensor driver and capture reference
#include "sensor.h"

#include <algorithm>

namespace tb {

void SensorDriver::fire(Time, PinsIn& pins) {
  clock_.advance();

  // Rising edge: the design samples what was driven at the falling edge.
  if (clock_.level()) {
    pins.sensor_pclk = 1;
    ++edges_;
    if (on_sample) on_sample(edges_, current_);
    return;
  }

  // Falling edge: present the next sample
  pins.sensor_pclk = 0;
  if (stopping_) {
    clock_.stop();
    stopping_ = false;
  }
  if (queue_.empty()) {
    current_ = Sample{};
  } else {
    current_ = queue_.front();
    queue_.pop_front();
  }
  pins.sensor_data = current_.data;
  pins.sensor_lv = current_.lv;
  pins.sensor_fv = current_.fv;
}

void SensorDriver::stop_clock(Time) { stopping_ = true; }

void SensorDriver::append_idle(int clocks, bool fv) {
  Sample idle;
  idle.fv = fv;
  for (int i = 0; i < clocks; ++i) queue_.push_back(idle);
}

void SensorDriver::append_frame(const kb::Frame& image, const Shape& shape, uint32_t tag) {
  int rows = shape.lines >= 0 ? shape.lines : image.height;
  std::uniform_int_distribution<int> hjitter(0, std::max(0, shape.hblank_jitter));
  std::uniform_int_distribution<int> vjitter(0, std::max(0, shape.vblank_jitter));
  Sample blank;
  blank.fv = 1;
  blank.tag = tag;
  size_t first = queue_.size();

  // FV high ahead of the first line
  for (int i = 0; i < shape.fv_lead; ++i) queue_.push_back(blank);

  // active lines, repeating the last image row past the image
  for (int row = 0; row < rows; ++row) {
    int length = image.width;
    if (row == shape.short_line) length -= shape.line_change;
    if (row == shape.long_line) length += shape.line_change;
    int source = std::min(row, image.height - 1);
    for (int column = 0; column < length; ++column) {
      Sample pixel;
      pixel.data = image.samples[size_t(source) * image.width + column % image.width];
      pixel.lv = 1;
      pixel.fv = 1;
      pixel.tag = tag;
      queue_.push_back(pixel);
    }
    if (row + 1 < rows) {
      int gap = shape.hblank + (shape.hblank_jitter ? hjitter(random_) : 0);
      for (int i = 0; i < gap; ++i) queue_.push_back(blank);
    }
  }

  // FV tail and vertical blanking
  for (int i = 0; i < shape.fv_tail; ++i) queue_.push_back(blank);
  int period = image.width + shape.hblank;
  long vblank = long(shape.vblank_lines) * (period + shape.hblank_jitter) + (shape.vblank_jitter ? vjitter(random_) : 0);
  if (shape.frame_clocks > 0) vblank = std::max(0L, long(shape.frame_clocks) - long(queue_.size() - first));
  Sample idle;
  idle.tag = tag;

  // An FV pulse in the blanking, with or without lines in it
  long glitch_at = long(shape.fv_lead) + long(shape.glitch_line - 1) * period - long(queue_.size() - first);
  std::vector<Sample> glitch;
  if (shape.glitch_line >= 0 && shape.glitch_lines == 0) glitch.assign(size_t(shape.glitch_clocks), blank);
  if (shape.glitch_line >= 0 && shape.glitch_lines > 0) {
    glitch.assign(6, blank);
    for (int row = 0; row < shape.glitch_lines; ++row) {
      for (int column = 0; column < image.width; ++column) {
        Sample pixel = blank;
        pixel.data = image.samples[size_t(row) * image.width + column];
        pixel.lv = 1;
        glitch.push_back(pixel);
      }
      glitch.insert(glitch.end(), size_t(row + 1 < shape.glitch_lines ? shape.hblank : 6), blank);
    }
  }
  for (long i = 0; i < vblank; ++i) {
    if (!glitch.empty() && i == glitch_at) {
      queue_.insert(queue_.end(), glitch.begin(), glitch.end());
      i += long(glitch.size()) - 1;
      continue;
    }
    queue_.push_back(idle);
  }
}

void CaptureReference::sample(uint64_t index, const Sample& sample, Time now) {
  bool fv = sample.fv;
  bool lv = sample.lv;
  bool fv_rose = fv && !last_fv_;
  bool lv_rose = lv && !last_lv_;
  last_fv_ = fv;
  last_lv_ = lv;
  if (in_reset_) return;

  // Frame-valid filter
  if (fv_rose && low_run_ >= uint64_t(filter_)) armed_ = true;
  if (fv) {
    low_run_ = 0;
  } else if (++low_run_ == uint64_t(filter_)) {
    armed_ = false;
    if (open_) {
      open_->ended = true;
      open_->end = index;
      open_->end_time = now;
      InputFrame* closed = open_;
      open_ = nullptr;
      if (on_end) on_end(*closed);
    }
  }

  // Frame start at the first LV rise with FV high
  if (armed_ && !open_ && fv && lv_rose) {
    armed_ = false;
    frames.emplace_back();
    open_ = &frames.back();
    open_->serial = ++serial_;
    open_->number = next_number_++;
    open_->epoch = epoch_;
    open_->tag = sample.tag;
    open_->start = index;
    open_->start_time = now;
    if (on_start) on_start(*open_);
  }

  // Lines of the open frame
  if (open_ && lv) {
    if (lv_rose || open_->lines.empty()) {
      open_->lines.emplace_back();
      open_->lines.back().start = index;
    }
    open_->lines.back().samples.push_back(sample.data);
  }
}

void CaptureReference::reset(Time now) {
  in_reset_ = true;
  armed_ = false;
  if (open_) {
    open_->cut = true;
    open_->ended = true;
    open_->end_time = now;
    InputFrame* closed = open_;
    open_ = nullptr;
    if (on_end) on_end(*closed);
  }
}

void CaptureReference::release() {
  in_reset_ = false;
  next_number_ = 0;
  ++epoch_;
  low_run_ = 0;
  armed_ = false;
}

}  // namespace tb
