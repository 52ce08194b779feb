// Top-level testbench entry
#include <cstring>
#include <set>

#include "scenarios.h"

using namespace tb;

namespace {

void usage() {
  printf("usage: tb_top --scenario NAME [--cases DIR] [--frames DIR] [--seed N] [--frame-count N]\n"
         "              [--coverage FILE] [--fault N] [--sensor-ppm P] [--oscillator-ppm P]\n"
         "              [--skew luma|irq|limit|tail|size|setting|lead]\n\n"
         "--skew makes one expectation or, for tail, the blanking wrong on purpose, so that its check must fail.\n\nscenarios:\n");
  for (const Scenario& scenario : scenarios()) printf("  %-14s %s\n", scenario.name, scenario.summary);
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        printf("tb_top: %s needs a value\n", option.c_str());
        exit(2);
      }
      return argv[++i];
    };
    if (option == "--scenario") options.scenario = value();
    else if (option == "--cases") options.cases = value();
    else if (option == "--frames") options.frames = value();
    else if (option == "--coverage") options.coverage = value();
    else if (option == "--seed") options.seed = uint32_t(std::stoul(value()));
    else if (option == "--frame-count") options.frame_count = std::stoi(value());
    else if (option == "--fault") options.fault = std::stoi(value());
    else if (option == "--skew") options.skew = value();
    else if (option == "--sensor-ppm") options.sensor_ppm = std::stod(value());
    else if (option == "--oscillator-ppm") options.oscillator_ppm = std::stod(value());
    else if (option.rfind("+verilator", 0) == 0) continue;
    else {
      usage();
      return 2;
    }
  }

  const std::set<std::string> skews = {"luma", "irq", "limit", "tail", "size", "setting", "lead"};
  if (!options.skew.empty() && !skews.count(options.skew)) {
    usage();
    return 2;
  }

  const Scenario* chosen = nullptr;
  for (const Scenario& scenario : scenarios())
    if (options.scenario == scenario.name) chosen = &scenario;
  if (!chosen) {
    usage();
    return 2;
  }

  // A scenario that cannot finish is a failure, never a skip.
  Env env(options);
  log("scenario %s: %s", chosen->name, chosen->summary);
  try {
    chosen->run(env);
  } catch (const Abort& error) {
    env.results.fail(std::string("scenario ") + chosen->name, error.what());
  } catch (const std::exception& error) {
    env.results.fail(std::string("scenario ") + chosen->name, std::string("error: ") + error.what());
  }
  return env.finish();
}
