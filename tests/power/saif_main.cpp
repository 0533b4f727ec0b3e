// Main loop for a Verilator bench that writes a SAIF of one window of the run.
// +saif=FILE names it, +saif_from_ns and +saif_to_ns bound the window (default:
// the whole run). Verilator's SAIF counts its durations from time zero; the
// script that reads the file sets the window's own duration.
// The model is built with --prefix Vbench.
#include <cmath>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get());
    const char* arg = context->commandArgsPlusMatch("saif_from_ns=");
    double from_ns = arg[0] ? std::atof(arg + std::strlen("+saif_from_ns=")) : 0.0;
    arg = context->commandArgsPlusMatch("saif_to_ns=");
    double to_ns = arg[0] ? std::atof(arg + std::strlen("+saif_to_ns=")) : -1.0;
    arg = context->commandArgsPlusMatch("saif=");
    std::string path = arg[0] ? std::string(arg + std::strlen("+saif=")) : std::string("activity.saif");
    // time() counts in the time precision, 1 ps for this bench
    const double per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    std::unique_ptr<VerilatedSaifC> saif;
    bool done = false;
    while (!context->gotFinish()) {
        top->eval();
        double now_ns = context->time() / per_ns;
        if (!saif && !done && now_ns >= from_ns) {
            saif = std::make_unique<VerilatedSaifC>();
            top->trace(saif.get(), 99);
            saif->open(path.c_str());
            VL_PRINTF("SAIF from %.1f ns\n", now_ns);
        }
        if (saif) {
            saif->dump(context->time());
            if (to_ns >= 0 && now_ns >= to_ns) {
                saif->close();
                saif.reset();
                done = true;
                VL_PRINTF("SAIF to %.1f ns\n", now_ns);
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (saif) {
        VL_PRINTF("SAIF to %.1f ns (end of run)\n", context->time() / per_ns);
        saif->close();
    }
    top->final();
    return 0;
}
