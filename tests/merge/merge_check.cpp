// ============================================================================
// merge_check.cpp
// Every cell, sample, weight and mode against the merge rule
// ============================================================================

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <memory>

#include "Vmerge_pair.h"
#include "verilated.h"

// Merge rule of the interface specification, section 5.4. C++ division of
// signed integers truncates toward zero, as the rule requires.
static int merge_rule(int cell, int sample, int weight, bool blend) {
  if (!blend) return std::max(cell, sample);
  return cell + (sample - cell) * weight / 256;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto pair = std::make_unique<Vmerge_pair>(context.get());

  const uint64_t expected = 256ull * 256 * 256 * 2;
  uint64_t cases = 0;
  uint64_t mismatches = 0;
  int first_cell = 0, first_sample = 0, first_weight = 0, first_blend = 0;
  int first_result = 0, first_reference = 0;

  for (int blend = 0; blend < 2; blend++) {
    for (int weight = 0; weight < 256; weight++) {
      for (int sample = 0; sample < 256; sample++) {
        for (int cell = 0; cell < 256; cell++) {
          pair->blend = blend;
          pair->weight = weight;
          pair->sample = sample;
          pair->stored = cell;
          pair->eval();

          int result = pair->result;
          int reference = merge_rule(cell, sample, weight, blend);
          if (result != reference) {
            if (mismatches == 0) {
              first_cell = cell;
              first_sample = sample;
              first_weight = weight;
              first_blend = blend;
              first_result = result;
              first_reference = reference;
            }
            mismatches++;
          }
          cases++;
        }
      }
    }
  }

  pair->final();

  if (mismatches != 0) {
    std::printf("FAIL  merge: %llu mismatches, first c=%d v=%d w=%d mode=%s result=%d expected=%d\n",
                (unsigned long long)mismatches, first_cell, first_sample, first_weight,
                first_blend ? "blend" : "maximum", first_result, first_reference);
    return 1;
  }
  if (cases != expected) {
    std::printf("FAIL  merge: %llu cases run, %llu expected\n",
                (unsigned long long)cases, (unsigned long long)expected);
    return 1;
  }
  std::printf("PASS  merge: %llu cases\n", (unsigned long long)cases);
  return 0;
}
