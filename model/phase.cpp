#include "phase.h"

namespace mrts {

const SineTable& sine_table()
{
    static const SineTable table;
    return table;
}

}  // namespace mrts
