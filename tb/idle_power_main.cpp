// ----------------------------------------------------------------------------
// idle_power_main.cpp   Simulation harness writing one SAIF per window
// ----------------------------------------------------------------------------

#include "Vidle_power_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <memory>
#include <string>

// ---- Window requests --------------------------------------------------------
// The testbench asks from inside an evaluation, and the harness switches the
// file once that evaluation has ended.
static std::string requested_path;
static bool        window_requested = false;

extern "C" void activity_window(const char* path) {
    requested_path   = path;
    window_requested = true;
}

// ---- Main -------------------------------------------------------------------
int main(int argc, char** argv) {
    setvbuf(stdout, nullptr, _IOLBF, 0);
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vidle_power_tb>(context.get());
    std::unique_ptr<VerilatedSaifC> trace;

    while (!context->gotFinish()) {
        top->eval();
        if (trace) trace->dump(context->time());

        if (window_requested) {
            window_requested = false;
            if (trace) {
                trace->close();
                trace.reset();
            }
            // The SAIF writer counts every signal's first value from time 0,
            // so a file closed at the window's start records what must be
            // taken off the window's own file (tb/saif_window.py).
            if (!requested_path.empty()) {
                for (const std::string& path : {requested_path + ".start", requested_path}) {
                    trace = std::make_unique<VerilatedSaifC>();
                    top->trace(trace.get(), 99);
                    trace->open(path.c_str());
                    trace->dump(context->time());
                    if (path != requested_path) {
                        trace->close();
                        trace.reset();
                    }
                }
            }
        }

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    if (trace) trace->close();
    top->final();
    return 0;
}
