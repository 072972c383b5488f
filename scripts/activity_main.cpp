#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vtb_alwar_ssq.h"

// The value of +NAME=VALUE, or an empty string
static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? "" : match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->traceEverOn(true);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vtb_alwar_ssq> top{new Vtb_alwar_ssq{context.get(), ""}};

    // ACTIVITY WINDOW
    // The trace counts time from the window's start, so its duration is the window's length.
    const std::string from_text = plusarg(context.get(), "activity_from_ps");
    const std::string to_text = plusarg(context.get(), "activity_to_ps");
    const std::string file = plusarg(context.get(), "activity_file");
    const uint64_t from_ps = std::strtoull(from_text.c_str(), nullptr, 10);
    const uint64_t to_ps = std::strtoull(to_text.c_str(), nullptr, 10);
    std::unique_ptr<VerilatedSaifC> trace;
    if (!from_text.empty() && !to_text.empty() && !file.empty()) {
        trace.reset(new VerilatedSaifC);
        top->trace(trace.get(), 99);
        trace->dumpvars(99, "tb_alwar_ssq.dut");
    }
    bool tracing = false;
    bool traced = false;

    // SIMULATION
    // Changes at the window's end fall outside it, so the trace closes before that time step.
    while (!context->gotFinish()) {
        const uint64_t now = context->time();
        if (tracing && now >= to_ps) {
            trace->dump(to_ps - from_ps);
            trace->close();
            tracing = false;
            traced = true;
            std::printf("activity: %" PRIu64 " to %" PRIu64 " ps written\n", from_ps, to_ps);
        }
        top->eval();
        if (trace && !tracing && !traced && now >= from_ps) {
            trace->open(file.c_str());
            tracing = true;
        }
        if (tracing) trace->dump(now - from_ps);
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (tracing) {
        trace->close();
        std::printf("activity: the run ended at %" PRIu64 " ps inside its window\n", context->time());
        return 2;
    }
    if (trace && !traced) {
        std::printf("activity: the run ended at %" PRIu64 " ps before its window\n", context->time());
        return 2;
    }
    top->final();
    return 0;
}
