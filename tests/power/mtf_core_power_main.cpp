// ============================================================================
// mtf_core_power_main.cpp
// Testbench driver that records switching activity as SAIF
// ============================================================================

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vmtf_core_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// Value of +name=value, or an empty string
static std::string plusarg(VerilatedContext& context, const std::string& name) {
  const std::string found = context.commandArgsPlusMatch((name + "=").c_str());
  return found.empty() ? found : found.substr(name.size() + 2);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vmtf_core_tb>(context.get(), "");

  // Window, and no recording without +saif_file
  const std::string file = plusarg(*context, "saif_file");
  const bool wanted = !file.empty();
  const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
  const std::string from_text = plusarg(*context, "saif_from_ns");
  const std::string to_text = plusarg(*context, "saif_to_ns");
  const uint64_t from = std::llround(std::atof(from_text.c_str()) * units_per_ns);
  const uint64_t to = std::llround(std::atof(to_text.c_str()) * units_per_ns);
  if (wanted && (from_text.empty() || to_text.empty() || to <= from)) {
    std::printf("power: no window in +saif_from_ns=%s and +saif_to_ns=%s\n", from_text.c_str(), to_text.c_str());
    return 2;
  }

  // Verilator counts SAIF durations from time zero and ignores $dumpoff, so
  // the file is opened and closed here, with times taken from the window
  // start. Only the design is recorded.
  VerilatedSaifC saif;
  if (wanted) {
    saif.dumpvars(99, "mtf_core_tb.dut");
    bench->trace(&saif, 99);
  }

  // Main loop
  bool opened = false;
  bool closed = false;
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();
    if (wanted && !opened && now >= from) {
      saif.open(file.c_str());
      opened = true;
    }
    if (opened && !closed) {
      saif.dump(now - from);
      if (now >= to) {
        saif.close();
        closed = true;
      }
    }
    if (!bench->eventsPending()) {
      break;
    }

    // Time steps at both ends of the window, so that it is exact
    uint64_t next = bench->nextTimeSlot();
    if (wanted && !opened && next > from) {
      next = from;
    } else if (opened && !closed && next > to) {
      next = to;
    }
    context->time(next);
  }
  bench->final();

  if (!wanted) {
    return 0;
  }
  if (!closed) {
    std::printf("power: the run ended at %.1f ns, before the window %s to %s ns closed\n",
                context->time() / units_per_ns, from_text.c_str(), to_text.c_str());
    return 1;
  }
  std::printf("power: activity from %s to %s ns written to %s\n", from_text.c_str(), to_text.c_str(), file.c_str());
  return 0;
}
