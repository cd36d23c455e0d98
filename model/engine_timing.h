#pragma once

namespace hi::timing {

// INPUT AND TOKEN PATH
constexpr int kInputBytesPerCycle = 8;
constexpr int kTokenFifoDepth = 16;
constexpr int kCopyBytesPerCycle = 8;
constexpr int kCopierTokenCycles = 1;  // LITS and END

// DECODE CORE
constexpr int kLookupCycles = 1;
constexpr int kLengthDistanceCycles = 2;  // LEN entry, then the distance lookup
constexpr int kSubTableCycles = 1;        // added for each SUB entry
constexpr int kShiftLimitBits = 31;       // widest single-cycle shift
constexpr int kBlockHeaderCycles = 1;
constexpr int kCodeLengthLengthsCycles = 1;
constexpr int kCodeLengthTableCycles = 8;
constexpr int kCodeLengthSymbolCycles = 1;
constexpr int kStoredHeaderCycles = 2;  // alignment, LEN and NLEN
constexpr int kStoredBytesPerCycle = 8;

// TABLE BUILDER
// build = kBuildSetupCycles + max(HLIT + 257, HDIST + 1) + litlen entries / kBuildEntriesPerCycle
constexpr int kBuildSetupCycles = 24;
constexpr int kBuildEntriesPerCycle = 1;
constexpr int kFixedLitLenCodes = 288;
constexpr int kFixedDistCodes = 32;
constexpr bool kReuseFixedTables = true;  // a fixed block reads either set that holds the fixed code
constexpr int kTableReadyLimit = 1500;

// ENGINE RATE
constexpr double kEngineRateFloor = 2.0;  // bytes a cycle over the corpus
constexpr double kCoreClockHz = 90e6;

inline int build_cycles(int litlen_codes, int dist_codes, int litlen_index_bits) {
  int widest = litlen_codes > dist_codes ? litlen_codes : dist_codes;
  return kBuildSetupCycles + widest + (1 << litlen_index_bits) / kBuildEntriesPerCycle;
}

}  // namespace hi::timing
