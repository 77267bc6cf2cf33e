// Simulation loop that writes one SAIF file for each activity window
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

struct Window {
    std::string file;
    uint64_t from_ps;
    uint64_t to_ps;
};

// windows come as +saif_window=FILE,FROM_NS,TO_NS
static std::vector<Window> parse_windows(int argc, char** argv) {
    std::vector<Window> windows;
    const std::string key = "+saif_window=";
    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        if (argument.compare(0, key.size(), key) != 0)
            continue;
        std::string value = argument.substr(key.size());
        size_t first = value.find(',');
        size_t second = value.find(',', first + 1);
        if (first == std::string::npos || second == std::string::npos) {
            std::fprintf(stderr, "saif_windows: cannot parse %s\n", argument.c_str());
            std::exit(2);
        }
        Window window;
        window.file = value.substr(0, first);
        window.from_ps = std::strtoull(value.substr(first + 1, second - first - 1).c_str(), nullptr, 10) * 1000;
        window.to_ps = std::strtoull(value.substr(second + 1).c_str(), nullptr, 10) * 1000;
        windows.push_back(window);
    }
    return windows;
}

int main(int argc, char** argv) {
    std::vector<Window> windows = parse_windows(argc, argv);

    // only the design's signals, which keeps the files small
    const std::string scope = "emt_top_tb.dut";

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get(), "");

    // Each window gets a trace object of its own, since a closed one cannot be opened again. The writer counts
    // a net that is high when its window opens as one toggle. Over the idle window of 4,000 cycles that adds
    // well under 1% to the idle figure, and it errs towards failing.
    std::unique_ptr<VerilatedSaifC> saif;
    size_t next = 0;
    bool open = false;

    while (!context->gotFinish()) {
        top->eval();
        uint64_t now = context->time();

        if (!open && next < windows.size() && now >= windows[next].from_ps) {
            saif = std::make_unique<VerilatedSaifC>();
            top->trace(saif.get(), 99);
            saif->dumpvars(99, scope);
            saif->open(windows[next].file.c_str());
            open = true;
            std::printf("saif_windows: %s open at %" PRIu64 " ps\n", windows[next].file.c_str(), now);
        }
        if (open)
            saif->dump(now);
        if (open && now >= windows[next].to_ps) {
            saif->close();
            open = false;
            std::printf("saif_windows: %s closed at %" PRIu64 " ps\n", windows[next].file.c_str(), now);
            next++;
        }

        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    if (open || next < windows.size()) {
        std::fprintf(stderr, "saif_windows: simulation ended before window %zu closed\n", next);
        return 3;
    }
    return 0;
}
