# SDRAM test benches

The engine of *Field store*, *SDRAM test* was run in its unit bench
(`unit_sdram_test`, `unit_sdram_test_full`) with the board faults of the SDRAM
model, and in six top-level scenarios (`mk/memtests.mk`). The figures below
come from the RTL of 5757320 merged into this branch, and were repeated after
main with a46a6d4 was merged, with the commands given.

## Duration

`make unit_sdram_test unit_sdram_test_full` measures the test from the start
pulse to done on a clean board, with refresh running.

```
unit_sdram_test-clean-duration pass 277573 mem cycles (2.056096 ms) from the start to done, the specification gives about 278011 with 64 rows a bank, within 2 %
unit_sdram_test_full-clean-duration pass 7546613 mem cycles (55.900837 ms) from the start to done, the specification gives about 7555424 with 2880 rows a bank, within 2 %
unit_sdram_test_full-clean-refresh pass 3899 refreshes, widest gap 2019 cycles against 2109 (controller bound 2028)
```

| Array | Rows a bank | Measured | Specification | Difference |
|---|---|---|---|---|
| reduced (`ACTIVE_LINES` 8) | 64 | 277,573 cycles, 2.056 ms | about 278,000 | -0.16 % |
| full (`ACTIVE_LINES` 360) | 2880 | 7,546,613 cycles, 55.90 ms | about 7,555,000, 55.96 ms | -0.12 % |

The bench's figure for the specification is its duration table worked out
with the refresh share of 16 cycles in 1701 on every phase. At the top level
the engine held the store 277,492 to 277,682 mem cycles in the four scenarios
that run the test to its end.

A dead bank (`bank3=0`) passes phases 1 to 3, and at the full array its
921,600 failing reads in the array phase stop the count at 65,535:

```
unit_sdram_test_full-bank3_dead-table pass idle done phase 4 count 65535 address 300000 mask ffffffffffffffff against phase 4, count 65535, address 300000, mask not 0 (every cell of bank 3 stuck low, the count stopping at 65,535 at the full array)
```

## DQM line stuck high

With `sdram_dq` left without a pull (`PULLMODE=NONE` in the LPF), the lines
of a device that never drives keep the level last driven onto them. The
model does the same. The run with the DQM line of device 1 stuck high gave:

```
unit_sdram_test-dqm1_high-table fail idle done phase 2 count 529 address 000000 mask ffffffff00000000 against phase 1, count above 0, address 000000, mask ffffffff00000000 (DQM of device 1 stuck high, lines keep their level)
unit_sdram_test-dqm1_high_pulled-exact pass idle done phase 1 count 96 address 000000 mask ffffffff00000000, expected idle done phase 1 count 96 address 000000 mask ffffffff00000000 (word-level model of the four phases, first address bank 0 row 0 column 0)
```

Phase 1 wrote its pattern into all 160 words of a burst and compared word 0
of the read that followed, so the kept level was the expected value and the
phase passed. Phase 2 then failed every read, and the fault table would have
pointed at an address or bank line. With the lines read low the fault showed
in phase 1 as the table says.

Since 1ab4955 phase 1 writes P(n) in word 0 and its complement in words 1 to
159, and *Field store*, *SDRAM test* gives the reason. The last word on the
bus before the read is the complement, so an undriven device differs in all
32 bits on every compared read. A weak pull gives 96 failing reads either
way. The bench's reference writes the same words, `dqm1_high` now expects
128 reads, and `dqm1_high_pullup` reads undriven lines high.
`unit_sdram_test_negative` builds the engine with P(n) in every phase 1 word
again and must fail `dqm1_high`:

```
unit_sdram_test-dqm1_high-table pass idle done phase 1 count 128 address 000000 mask ffffffff00000000 against phase 1, count 128, address 000000, mask ffffffff00000000 (DQM of device 1 stuck high, lines keep their level)
unit_sdram_test-dqm1_high_pullup-exact pass idle done phase 1 count 96 address 000000 mask ffffffff00000000, expected idle done phase 1 count 96 address 000000 mask ffffffff00000000 (word-level model of the four phases, first address bank 0 row 0 column 0)
unit_sdram_test_negative-phase1_uniform pass P(n) in every phase 1 word is refused by the dqm1_high table check: idle done phase 2 count 529
```

The planted faults on both engines of 3dd58da follow. The left column comes
from the binary of `unit_sdram_test_negative` run by hand with `--scenario`
for each fault, the right from `make unit_sdram_test`:

| Scenario | P(n) in every word | Complement after word 0 |
|---|---|---|
| `dqm1_high` | phase 2, 529 reads, bits 63:32 (table check fails) | phase 1, 128 reads, bits 63:32 |
| `dqm1_high_pulled` | phase 1, 96 reads, bits 63:32 | phase 1, 96 reads, bits 63:32 |
| `dqm1_high_pullup` | phase 1, 96 reads, bits 63:32 | phase 1, 96 reads, bits 63:32 |
| `dq17_low`, `dq40_high` | phase 1, 64 reads, that line | the same |
| `dq_short` | phase 1, 4 reads, bits 9 and 5 | the same |
| `a3_low`, `a_short`, `ba1_low` | phase 2, 111, 94 and 142 reads | the same |
| `dqm0_low` | phase 3, 1 read, bits 31:0 | the same |
| `cell`, `bank3_dead` | phase 4, 1 and 20,480 reads | the same |
| `clean` | pass | pass, 277,573 cycles |

Every other fault keeps its result, because it shows in word 0, which a
device drives. `make unit_sdram_test unit_sdram_test_full
unit_sdram_test_negative` gave 131, 25 and 1 passed with none failed, and
`fs_unit`, `fs_unit_negative`, `unit_field_store` (54), `fs_lint`,
`fs_memtest`, `fs_xcheck` and `tb_selftest_sdram_model` (55) passed on
3dd58da, and so did the top-level scenarios below. *SDRAM test engine, field
store out of context* gives the timing of this engine.

| Scenario on 3dd58da | Checks passed |
|---|---|
| `memtest_streaming` | 40 of 40 |
| `memtest_failover` | 40 of 40 |
| `memtest_queued_reads` | 42 of 42 |
| `memtest_second_start` | 34 of 34 |
| `memtest_reset_mem` | 26 of 26 |
| `memtest_reset_dec` | 26 of 26 |
| `memtest_start_in_mem_reset` | 26 of 26 |

The engine held the store for 277,518, 277,492 and 277,682 cycles in the
three scenarios that time a whole test. The top-level runs use a clean
SDRAM, so they show the hand-over and the duration but no planted fault.

## Mem reset during a test

On 48fe717 `memtest_reset_mem` read busy 1 from `MEM_TEST_STATUS` 0.5 ms and
2 ms after a soft mem reset in phase 4, where the interface table asks for
done and ended. The same scenario passed on 5757320, with its writes by then
placed at a quiet moment. a46a6d4 names the cause: a mem reset could complete
a result round in flight with the word held before it, and the register side
took that round and showed busy again. Since a46a6d4 the register side takes
rounds only while the link is up. The scenario passes on the merge of main
that carries it.

| Scenario | 48fe717 | 5757320 | a46a6d4 merged |
|---|---|---|---|
| `memtest_reset_mem_result` | busy 1 done 0 ended 0 phase 4 | busy 0 done 1 ended 1 phase 4 | busy 0 done 1 ended 1 phase 4 |

## Not run

The netlist smoke build, which reads `tb/top/tb_top.sv` with `TB_NETLIST`
and ties the new probes to zero, was not run. Neither were the coverage run
and the whole `make test`. Bank-line faults have no exact expected result,
because the controller's bank interleave then meets open banks at the SDRAM,
and only their fault-table row is checked. A10 stuck or shorted was not
planted.

For the phase 1 complement neither were `make test` as a whole, the synthesis
of the whole design and its place and route. No data line was planted open
between the FPGA and a device. Such a line would also keep the complement,
but the model has no such fault.
