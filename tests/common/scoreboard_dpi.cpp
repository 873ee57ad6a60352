// The bit-exact model as the board testbenches' scoreboard, called over DPI
#include <cstdint>
#include <cstdio>

#include "svdpi.h"
#include "tf/model_c.h"

namespace {

tf_model *model = nullptr;

}  // namespace

// Declared here rather than through a Verilator DPI header, so that every testbench links
// the same file.
extern "C" {

int model_open(const char *tables) {
  char message[256];
  if (model) tf_model_close(model);
  model = tf_model_open(tables, message, sizeof message);
  if (!model) std::printf("model: cannot open the tables in %s: %s\n", tables, message);
  return model ? 0 : 1;
}

void model_reset() { tf_model_reset(model); }

// frame1 and frame2 hold the 26 lanes' frames, lane 0 first
long long model_step(const svOpenArrayHandle frame1, const svOpenArrayHandle frame2, int lane_up, int bx) {
  unsigned char first[26], second[26];
  for (int lane = 0; lane < 26; lane++) {
    first[lane] = *static_cast<const unsigned char *>(svGetArrElemPtr1(frame1, lane));
    second[lane] = *static_cast<const unsigned char *>(svGetArrElemPtr1(frame2, lane));
  }
  return static_cast<long long>(tf_model_step(model, first, second, static_cast<uint32_t>(lane_up),
                                              static_cast<uint32_t>(bx)));
}

}
