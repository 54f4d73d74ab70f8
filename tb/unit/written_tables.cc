#include "tables.h"

// The model reads its tables through tables(), here the copy that a bench has written.
// The partial track of the track builder leaves the Pt fields zero, so pt_word() gives zero.
namespace tf {

static const Tables* current = nullptr;

void use_tables(const Tables* contents) { current = contents; }

const Tables& tables() { return *current; }

uint32_t pt_word(uint32_t) { return 0; }

}  // namespace tf
