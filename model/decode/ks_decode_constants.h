// Decode chain constants
#pragma once

#include <cstdint>

namespace ks {
namespace decode {

// line timing
constexpr int64_t kNominalLength = 3600;
constexpr int64_t kPeriodsPerLine = 1650;
constexpr int64_t kActiveStartPeriods = 330;
constexpr int64_t kStepNominal = 36604835;  // 24 / 11 samples per P in Q.24
constexpr int64_t kStepMin = kStepNominal - 36605;
constexpr int64_t kStepMax = kStepNominal + 36605;
constexpr int64_t kFractionMask = (int64_t(1) << 24) - 1;

// line-position windows and update points
constexpr int64_t kEdgeHalf = 16;
constexpr int64_t kFrontLength = 32;
constexpr int64_t kEdgeTipFirst = 17;
constexpr int64_t kTipFirst = 40;
constexpr int64_t kTipLast = 103;
constexpr int64_t kBreezeFirst = 152;
constexpr int64_t kLoopPosition = 160;
constexpr int64_t kResetPosition = 200;
constexpr int64_t kTiltPosition = 32;
constexpr int64_t kBurstFirst = 204;
constexpr int64_t kBurstLast = 315;
constexpr int64_t kCarrierPosition = 360;
constexpr int64_t kPorchFirst = 400;
constexpr int64_t kPorchLast = 655;
constexpr int64_t kTiltFirst = 528;
constexpr int64_t kApplyPosition = 700;
constexpr int64_t kBroadAFirst = 1500;
constexpr int64_t kBroadBFirst = 2800;
constexpr int64_t kRecordPosition = 2880;

// clamp, gain and slicer, video in half codes
constexpr int64_t kBlankReset = 896;
constexpr int64_t kGainReset = 32768;
constexpr int64_t kGainMin = 16384;
constexpr int64_t kGainMax = 65535;
constexpr int64_t kSyncAmplitude = 352;
constexpr int64_t kSliceLevel = -176;
constexpr int kAcquireLines = 32;
constexpr int kGainShiftFast = 6;
constexpr int kGainShiftSlow = 3;
constexpr int kRunLength = 64;
// An acquisition line longer than a nominal line by more than this, found
// after a whole line of search without a sync, gets a flywheel tick at 3600.
constexpr int64_t kFlywheelMargin = 180;

// line loop
constexpr int64_t kEdgeScale = 47663;  // 2^24 / 352
constexpr int64_t kErrorLimit = int64_t(16) << 24;
constexpr int kProportionalShift = 2;
constexpr int kIntegralShift = 16;
constexpr int kProportionalShiftFast = 1;
constexpr int kIntegralShiftFast = 14;
constexpr int kFastLines = 16;
constexpr int64_t kGoodError = int64_t(1) << 24;
constexpr int64_t kBadError = int64_t(8) << 24;
constexpr int kLockLines = 4;
constexpr int kMissingLines = 8;
constexpr int kSignalLines = 8;

// carrier loop
constexpr uint32_t kIncrementNominal = 1166202926u;  // 977.5 / 3600 of a cycle
constexpr int64_t kIncrementScale = 2039;            // 64 x increment per step unit
constexpr int64_t kBurstPresent = 12000;
constexpr int kCarrierShift = 14;
constexpr int64_t kCarrierKickLimit = int64_t(1) << 29;
constexpr int64_t kCarrierGoodError = 2240;
constexpr int kCarrierLines = 16;

// tilt estimate, gain in Q.30 per sample
constexpr int64_t kTiltShare = 55924;   // 2^16 x 3072 / 3600
constexpr int64_t kTiltMinimum = 16384;
constexpr int64_t kTiltStep = 128;
constexpr int64_t kTiltMax = 131071;
constexpr int64_t kMeanScale = 1165;    // 2^22 / 3600

// chroma chain
constexpr int64_t kBaseLine = 450;
constexpr int64_t kCombMinimum = 16;
constexpr int64_t kRemodulationDelay = 3662;

}  // namespace decode
}  // namespace ks
