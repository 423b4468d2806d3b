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

Phase 1 writes its pattern into all 160 words of a burst and compares word 0
of the read that follows, so the kept level is the expected value and the
phase passes. Phase 2 then fails every read, and the fault table would point
at an address or bank line. With the lines read low the fault shows in
phase 1 as the table says. No fix was made in the engine. Writing the
complement of the pattern into the last words of each phase 1 burst would
leave the opposite level on the lines. The check stays a listed miss.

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
