// ============================================================================
// power_window.cpp : testbench harness writing activity for time windows
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vecr_tb.h"

struct Window {
    std::string name;
    uint64_t    from_ps;
    uint64_t    to_ps;
};

// +window=NAME:FROM_NS:TO_NS, any number, given in time order
static std::vector<Window> windows_from(int argc, char** argv) {
    std::vector<Window> windows;
    const std::string key = "+window=";
    for (int i = 1; i < argc; i++) {
        std::string word = argv[i];
        if (word.compare(0, key.size(), key) != 0) continue;
        std::string rest = word.substr(key.size());
        size_t first = rest.find(':');
        size_t second = rest.find(':', first + 1);
        if (first == std::string::npos || second == std::string::npos) {
            std::fprintf(stderr, "power window: cannot read %s\n", word.c_str());
            std::exit(2);
        }
        Window window;
        window.name    = rest.substr(0, first);
        window.from_ps = std::stoull(rest.substr(first + 1, second - first - 1)) * 1000;
        window.to_ps   = std::stoull(rest.substr(second + 1)) * 1000;
        windows.push_back(window);
    }
    return windows;
}

// The dumper counts DURATION and every net's T0 from time zero, not from the
// opening of the file, and it counts one toggle for a net that is high when
// the file opens. DURATION and T0 are set here to the window, and a net held
// high through the whole window gets no toggle, because the power tools take
// the toggle rate as TC over DURATION.
static void keep_to_window(const std::string& path, uint64_t duration) {
    std::ifstream input(path);
    std::stringstream text;
    text << input.rdbuf();
    input.close();

    std::ostringstream output;
    std::string line;
    while (std::getline(text, line)) {
        size_t at = line.find("(DURATION ");
        if (at != std::string::npos) {
            line = line.substr(0, at) + "(DURATION " + std::to_string(duration) + ")";
        } else if (line.find("(T0 ") != std::string::npos) {
            auto value = [&](const char* key) -> uint64_t {
                size_t place = line.find(key);
                return place == std::string::npos ? 0 : std::stoull(line.substr(place + 4));
            };
            uint64_t high    = value("(T1 ");
            uint64_t unknown = value("(TX ");
            uint64_t floated = value("(TZ ");
            uint64_t used    = high + unknown + floated;
            uint64_t low     = duration > used ? duration - used : 0;
            size_t   start   = line.find("(T0 ");
            size_t   end     = line.find(')', start);
            line = line.substr(0, start) + "(T0 " + std::to_string(low) + line.substr(end);
            if (low == 0 && unknown == 0 && floated == 0 && value("(TC ") == 1) {
                size_t count = line.find("(TC ");
                line = line.substr(0, count) + "(TC 0" + line.substr(line.find(')', count));
            }
        }
        output << line << "\n";
    }
    std::ofstream(path) << output.str();
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vecr_tb>(context.get());

    std::vector<Window> windows = windows_from(argc, argv);
    auto activity = std::make_unique<VerilatedSaifC>();
    if (!windows.empty()) bench->trace(activity.get(), 99);

    size_t   next   = 0;
    bool     open   = false;
    uint64_t opened = 0;
    while (!context->gotFinish()) {
        bench->eval();
        uint64_t now = context->time();

        if (!open && next < windows.size() && now >= windows[next].from_ps) {
            activity->open((windows[next].name + ".saif").c_str());
            open   = true;
            opened = now;
        }
        if (open) activity->dump(now);
        if (open && now >= windows[next].to_ps) {
            activity->close();
            keep_to_window(windows[next].name + ".saif", now - opened);
            std::printf("power window: %s written, %llu to %llu ns\n", windows[next].name.c_str(),
                        static_cast<unsigned long long>(opened / 1000),
                        static_cast<unsigned long long>(now / 1000));
            open = false;
            next++;
        }

        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }

    if (open) {
        activity->close();
        std::printf("power window: %s cut short by the end of the run\n", windows[next].name.c_str());
        return 1;
    }
    bench->final();
    return next == windows.size() ? 0 : 1;
}
