// Verilated kb_top with its video output recorded
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <stdexcept>
#include <string>

#include "Vkb_top.h"
#include "bench.h"
#include "verilated.h"

namespace tb {
namespace {

// Write each output frame as a line "frame N" followed by one line of hex
// samples for every video_lv pulse, sampled on the rising edge of video_pclk.
class VideoRecord {
 public:
  explicit VideoRecord(const char* path) {
    if (!path || !*path) return;
    file_ = std::fopen(path, "w");
    if (!file_) throw std::runtime_error(std::string("cannot write the video record ") + path);
  }
  ~VideoRecord() { close(); }

  void sample(const PinsOut& out) {
    if (!file_) return;
    if (out.video_fv && !last_.video_fv) std::fprintf(file_, "frame %d\n", frames_++);
    if (out.video_pclk && !last_.video_pclk && out.video_lv) {
      char text[8];
      std::snprintf(text, sizeof text, "%03x", out.video_data);
      line_ += text;
    }
    if (!out.video_lv && last_.video_lv) end_line();
    last_ = out;
  }

  void close() {
    if (!file_) return;
    end_line();
    std::fprintf(file_, "end after %d frames\n", frames_);
    std::fclose(file_);
    file_ = nullptr;
  }

 private:
  void end_line() {
    if (line_.empty()) return;
    std::fprintf(file_, "%s\n", line_.c_str());
    line_.clear();
  }

  std::FILE* file_ = nullptr;
  PinsOut last_;
  std::string line_;
  int frames_ = 0;
};

class RecordingDut : public Dut {
 public:
  explicit RecordingDut(const DutOptions&) : record_(std::getenv("KB_VIDEO_RECORD")) {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vkb_top>(context_.get(), "kb_top");
  }

#ifdef KB_NETLIST
  std::string name() const override { return "Verilated kb_top netlist, behavioural PLLs"; }
#else
  std::string name() const override { return "Verilated kb_top, behavioural PLLs"; }
#endif

  Time next_event() override { return top_->eventsPending() ? Time(top_->nextTimeSlot()) : kNever; }

  void eval(Time now, const PinsIn& in, PinsOut& out) override {
    context_->time(now);
    top_->sensor_pclk = in.sensor_pclk;
    top_->sensor_data = in.sensor_data;
    top_->sensor_lv = in.sensor_lv;
    top_->sensor_fv = in.sensor_fv;
    top_->spi_sck = in.spi_sck;
    top_->spi_cs_n = in.spi_cs_n;
    top_->spi_mosi = in.spi_mosi;
    top_->osc_25m = in.osc_25m;
    top_->eval();
    out.video_pclk = top_->video_pclk;
    out.video_data = top_->video_data;
    out.video_lv = top_->video_lv;
    out.video_fv = top_->video_fv;
    out.spi_miso = top_->spi_miso;
    out.irq_n = top_->irq_n;
    out.sensor_reset_n = top_->sensor_reset_n;
    record_.sample(out);
  }

  void finish() override {
    top_->final();
    record_.close();
  }

 private:
  VideoRecord record_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vkb_top> top_;
};

}  // namespace

std::unique_ptr<Dut> make_dut(const DutOptions& options) { return std::make_unique<RecordingDut>(options); }

}  // namespace tb
