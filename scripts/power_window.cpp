#include <cmath>
#include <cstdio>
#include <memory>
#include <string>

#include "Vpower_window_tb.h"
#include "Vpower_window_tb__Dpi.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static bool close_requested = false;

void power_trace_close() { close_requested = true; }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower_window_tb> model{new Vpower_window_tb{context.get(), "TOP"}};

    const std::string argument = context->commandArgsPlusMatch("trace_file=");
    if (argument.empty()) {
        std::fprintf(stderr, "power_window: no +trace_file=\n");
        return 1;
    }
    VerilatedSaifC trace;
    model->trace(&trace, 99);
    trace.dumpvars(99, "TOP.power_window_tb.bench.dut");
    trace.open(argument.substr(std::string("+trace_file=").size()).c_str());

    // every time step is dumped once it has settled, so that a value
    // changing twice within one step makes no transition
    while (!context->gotFinish()) {
        model->eval();
        trace.dump(context->time());
        if (close_requested || !model->eventsPending()) break;
        context->time(model->nextTimeSlot());
    }
    trace.close();
    std::printf("TRACE closed at %.4f ns\n", context->time() * std::pow(10.0, 9 + context->timeprecision()));
    model->final();
    if (!close_requested && !context->gotFinish()) {
        std::fprintf(stderr, "power_window: the simulation ran out of events\n");
        return 1;
    }
    return 0;
}
