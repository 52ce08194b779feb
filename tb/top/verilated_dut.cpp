// Verilated kb_top
#include "Vkb_top.h"
#include "bench.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace tb {
namespace {

// The behavioural PLLs run on delays, so the kernel steps to their time slots.
class VerilatedDut : public Dut {
 public:
  explicit VerilatedDut(const DutOptions& options) : coverage_(options.coverage_file) {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vkb_top>(context_.get(), "kb_top");
  }

  std::string name() const override { return "Verilated kb_top, behavioural PLLs"; }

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
  }

  void finish() override {
    top_->final();
#if VM_COVERAGE
    if (!coverage_.empty()) context_->coveragep()->write(coverage_.c_str());
#endif
  }

 private:
  std::string coverage_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vkb_top> top_;
};

}  // namespace

std::unique_ptr<Dut> make_dut(const DutOptions& options) { return std::make_unique<VerilatedDut>(options); }

}  // namespace tb
