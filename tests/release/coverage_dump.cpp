#include "verilated.h"
#include "verilated_cov.h"

// The harness keeps its context to itself, so the file name comes from
// +verilator+coverage+file+ on its command line.
extern "C" void coverage_write()
{
    VerilatedContext* context = Verilated::threadContextp();
    context->coveragep()->write(context->coverageFilename());
}
