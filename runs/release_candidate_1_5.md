# Candidate release run of 21c187e

`make -j15 release` ran on a fresh clone of 21c187e with an empty build
folder, from 10:06 to 12:09 (123 minutes), with one `make pnr` of another
tree and an out-of-tree equivalence run on the machine for part of it. The
commit carries the fixes of review case X22 (resampler flags, registered
decoder line outputs, a byte reset copy for each gearbox, the SDRAM test's
earlier compares, and the floorplan's pinned reset copies and SDRAM pin
stages) and `REVISION` 5.

```
release: report of 21c187e in build/release/report.md, 3706 passed, 2 failed, 10 listed misses, 0 listed misses passed
```

| Part | Result |
|---|---|
| Checks | 3706 passed, 10 listed misses (those of release 1.4), 2 failed (below) |
| Place and route | nextpnr stopped with status 134 on all four seeds at the first step of its annealing, so no timing, crossing table, bitstream or picture |
| `resampler-flags-proof` | passes, with its four planted faults refused |
| `pnr-margin-selftest` | passes |
| Decode RTL against the model | resampler 700521 pixels, decoder 701072 events |
| Decoder alone | 125.1 MHz against 108 |
| Line coverage | 96.9 % of 4,544 RTL lines |
| Acceptance at 720 lines | every scenario as in release 1.4; bringup latency at most 742.53 of 750 line periods |
| Full-length rates | four frames of each channel matched, 5,909 packets a port, none lost |
| Resources after pack | 61,086 LUT4 (73.0 %), 53,118 FF, 116 EBR, 92 MULT18X18D |
| `unit_sdram_test_full` | 25 of 25, the cell scenario within its 1200 s limit |

## The failed checks

- Place and route. The floorplan had bound each SDRAM data pin's last drive
  enable stage, a flip-flop that the packer pairs with the inverter LUT in
  front of it, without that LUT. Only flip-flops fed on their M input are
  pinned since 97d5d53 (`runs/top_pnr.md`, *Margin on every
  seed*); the script ran to the end of routing on all four seeds after it.
- `synth-control-sets fail ... 46 outside the pad files and synchronizers in
  a synchronous reset group of fewer than 8 (limit 32)`. With the whole
  gearbox on its own reset copy, the clear of its full flag became a reset
  net of its own, seven flip-flops a port. Since a5bcf3b the clear takes the
  port's copy again and shares the sequencer's net: 32 against 32.

The run was not repeated on the final tree; the RTL of that tree differs
from 21c187e only in which copy of the byte reset each gearbox register
takes, and its flow in the floorplan script.
