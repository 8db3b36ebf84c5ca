#include "phase.h"

namespace mrts {

const SineTable& sine_table()
{
    static const SineTable table;
    return table;
}

const FineTable& fine_table()
{
    static const FineTable table;
    return table;
}

}  // namespace mrts
