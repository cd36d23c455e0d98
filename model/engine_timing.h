#pragma once

namespace hi::timing {

// INPUT AND TOKEN PATH
constexpr int kInputBytesPerCycle = 8;
constexpr int kWindowDelayCycles = 1;  // a byte taken in cycle c is in the window from c + 1
constexpr int kTokenFifoDepth = 16;
constexpr int kCopyBytesPerCycle = 8;
constexpr int kCopierTokenCycles = 1;  // LITS and END

// DECODE LOOP
constexpr int kLongestEntryBits = 31;     // widest total, and the shift of one cycle
constexpr int kFastWindowEntries = 2;     // a fast lookup's window holds two entries and an index
constexpr int kFitTestCycles = 1;         // a slow lookup is tested in the cycle after its read
constexpr int kSubAddressCycles = 1;      // after a SUB, the long-code address is formed from registers
constexpr int kBlockStartCycles = 1;      // before a block's first lookup, its address is formed from registers
constexpr int kShiftLimitBits = kLongestEntryBits;

// HEADERS AND STORED BLOCKS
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

// Bits from the window's start that make a lookup fast, 71 with the 9-bit root
constexpr int fast_window_bits(int index_bits) {
  return kFastWindowEntries * kLongestEntryBits + index_bits;
}

}  // namespace hi::timing
