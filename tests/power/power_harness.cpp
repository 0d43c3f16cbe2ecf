// Workload harness with an activity window

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vcomino_acq_tb.h"

// Value of +NAME=VALUE, or an empty string
static std::string plusarg(VerilatedContext* context, const std::string& name) {
    std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return "";
    return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vcomino_acq_tb>(context.get());
    if (context->timeprecision() != -12) {
        std::fprintf(stderr, "power_harness: the time precision is not 1 ps\n");
        return 1;
    }

    // Read the window in ns
    std::string file = plusarg(context.get(), "saif");
    std::string start_file = plusarg(context.get(), "saif_start");
    std::string from_text = plusarg(context.get(), "saif_from_ns");
    std::string to_text = plusarg(context.get(), "saif_to_ns");
    bool wanted = !file.empty();
    if (wanted && (start_file.empty() || from_text.empty() || to_text.empty())) {
        std::fprintf(stderr, "power_harness: +saif needs +saif_start, +saif_from_ns and +saif_to_ns\n");
        return 1;
    }
    uint64_t from_ps = wanted ? std::strtoull(from_text.c_str(), nullptr, 10) * 1000 : 0;
    uint64_t to_ps = wanted ? std::strtoull(to_text.c_str(), nullptr, 10) * 1000 : 0;
    if (wanted && from_ps >= to_ps) {
        std::fprintf(stderr, "power_harness: the window ends before it starts\n");
        return 1;
    }

    // A SAIF counts a rise for every bit that is high when it opens. A second
    // file, closed in the same time slot, holds those levels for subtraction.
    auto saif = std::make_unique<VerilatedSaifC>();
    auto start = std::make_unique<VerilatedSaifC>();
    bench->trace(saif.get(), 99);
    bench->trace(start.get(), 99);
    bool open = false;
    bool closed = false;
    uint64_t opened_ps = 0;

    // Run the bench, dumping every time slot inside the window
    while (!context->gotFinish()) {
        bench->eval();
        uint64_t now = context->time();
        if (wanted && !open && !closed && now >= from_ps) {
            saif->open(file.c_str());
            start->open(start_file.c_str());
            start->dump(now);
            start->close();
            open = true;
            opened_ps = now;
        }
        if (open) saif->dump(now);
        if (open && now >= to_ps) {
            saif->close();
            open = false;
            closed = true;
            std::printf("power_harness: window %" PRIu64 " to %" PRIu64 " ps in %s\n", opened_ps, now, file.c_str());
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    if (wanted && !closed) {
        if (open) saif->close();
        std::fprintf(stderr, "power_harness: the bench ended before the window did\n");
        return 1;
    }
    return 0;
}
