// Top-level test scenarios
#pragma once

#include "env.h"

namespace tb {

struct Scenario {
  const char* name;
  const char* summary;
  std::function<void(Env&)> run;
};

const std::vector<Scenario>& scenarios();

}  // namespace tb
