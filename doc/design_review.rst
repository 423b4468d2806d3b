Design review
=============

The plan was reviewed before any design work by working concrete cases
through it. A second review of the plan added cases S1 to S5. Each row gives the
failing case, its severity, the fix now in the design and the test or run that
covers it. A test that does not exist yet is marked open.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A replugged camera must restart at B(m) + D, up to 375 line periods
       away, but a pacing trim of 200 ppm moves only 4.5 line periods a second
       and the line SRAM overruns.
     - high
     - All frame timing comes from the channel frame timer in dec. The flagged
       frame in progress is cut at the camera's first usable B(m) + D.
     - ``unit_output-relock-*`` (fourteen flywheel phases and the tick after B(m) + D), ``timer_replug_every_phase``, ``timer_locks_within_ten_fields``; top level ``tb_unplug``
   * - R2
     - ADC data as 1.8, 2.5 or 3.3 V inputs set a bank voltage that conflicts
       with the LVCMOS12 LP outputs in the same bank.
     - high
     - ADC data arrive at 1.2 V and are LVCMOS12 inputs.
     - ``pinplan`` bank voltage rules; full place and route with the real constraint file (*Place and route* run record)
   * - R3
     - 2.5 V SDRAM I/O would need a 2.5 V x32 part rated only to 133 MHz.
     - medium
     - 3.3 V SDRAMs rated 166 MHz, data in the 3.3 V banks, inputs driven at
       2.5 V from the side banks.
     - *I/O timing*, SDRAM budget with assumed figures; ``pinplan``
   * - R4
     - Whole-sample comb taps miss the camera line by 0.36 sample at 100 ppm,
       35 degrees of subcarrier.
     - medium
     - See *Decode chain*. Quality thresholds hold at 0, 50 and 100 ppm.
     - *Decode quality*, thresholds measured at 0, 50 and 100 ppm; ``decode-line-lock``, ``decode-bars``
   * - R5
     - Sixteen 64-bit FIFOs need 32 EBR against 24.
     - medium
     - One write and one read FIFO a channel, reads granted only when the whole
       burst fits.
     - ``unit_field_store-traffic-fifo-peak`` and ``-saturate-fifo-peak`` (461 of 512 read words); ``unit_field_store-credit``
   * - R6
     - A parity error makes a second frame start before frame end.
     - high
     - Parity is flywheeled and a new phase needs three fields.
     - ``unit_output-parity-glitch``, ``unit_output-parity-rephase``, ``unit_output-parity-pairing``, ``timer_rephase_closes_frame``; top level ``tb_parity``
   * - R7
     - A reset on one side of a crossing corrupts its Gray count, and a lone
       ref reset applies register defaults.
     - high
     - Crossings reset as a unit through a handshake. Configuration is
       transferred whole after a reset on either side.
     - ``cdc_fifo_depth2``, ``cdc_fifo_depth5`` (mid-traffic resets on both sides), ``unit_output-dec-reset-*``, ``unit_output-byte-reset-first-cycle``, ``unit_field_store-mem-reset-*``, ``unit_csi_port-sclk-reset``, ``unit_csi_port-byte-reset-first-cycle``, ``control_cfg_valid_after_reset``, ``unit_output-reset-cut-*`` (X21); top level ``tb_resets``, ``tb_dec_cut_embedded``, ``tb_dec_cut_line``
   * - R8
     - A D-PHY count applied during another channel's packet breaks that burst.
     - medium
     - Port settings change only while every lane is in LP-11.
     - ``csi2-smoke-settings``, ``unit_csi_port-dphy-rewrites``; top level ``tb_dphy_timing``
   * - R9
     - A status packet after every frame start trips a receiver's data-type
       counter.
     - medium
     - Only flagged frames carry a 0x08 packet, and the interface lists the
       data types.
     - ``unit_csi_port-generic-short``, receiver data-type counters in every top-level scenario
   * - R10
     - A test pattern generator at 27 MHz cannot keep up with a line.
     - medium
     - The generator runs in dec at the de-interlacer output.
     - ``unit_output-pattern-*``, ``timer_pattern_no_camera``; top level ``tb_pattern``
   * - R11
     - Three reads in one bank serialize their row changes and efficiency falls
       below 70 %.
     - low
     - Bank = (line + buffer) mod 4, whole or half-line bursts.
     - ``unit_field_store-saturate-efficiency`` (96.3 % against the derived worst case of 94.9 %), ``unit_field_store-saturate-turnaround``
   * - S1
     - A frame that loses its camera midway goes out with no flag, because the
       only flag follows frame start.
     - high
     - A frame with a replaced line carries a 0x08 packet before frame end,
       which invalidates the whole frame.
     - ``unit_output-lost-flag-end``, ``timer_unplug_flag_end``; top level ``tb_unplug``
   * - S2
     - A receiver enabled after the bridge never sees the clock lane's LP to
       HS sequence.
     - high
     - A port enable, off at reset, holds all lanes in LP-11. Setting it runs
       the initialization and the clock lane's HS entry.
     - ``unit_csi_port-late-receiver``, ``unit_csi_port-reset-lp11``, ``csi2-smoke-port-enable``; top level ``tb_late_port``
   * - S3
     - After one domain alone is reset, its copy of the settings no longer
       matches the registers.
     - high
     - The complete register contents are transferred continuously, and a
       domain leaving reset starts no traffic before it has them.
     - ``control_cfg_valid_after_reset``, ``control_settings_whole``, ``control_ref_reset``; top level ``tb_resets``
   * - S4
     - A relock just after B(m) + D leaves almost two frame times between frame
       starts.
     - medium
     - Flagged frames continue on the flywheel until the first usable
       B(m) + D, where the flagged frame in progress is cut.
     - ``unit_output-relock-start-gap``, ``unit_output-relock-one-cut``, ``timer_start_gap``
   * - S5
     - The line SRAM empties in the 30 idle line periods of every frame, and a
       trim of 200 ppm cannot refill it, so a late line runs it dry.
     - medium
     - At each frame start the first line is held until the target fill, the
       pacing NCO restarts there, and the trim is frozen over the gap.
     - ``unit_output-hold-underrun`` (a line one ADC sample late after the frame gap), ``unit_output-hold-sram``

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - An sclk soft reset held over I2C in standard mode stops a port for
       about 11 line periods while its channels keep writing, and the line
       SRAM overruns.
     - medium
     - The scheduler drops the entries of a port whose link is not running.
     - ``csi2-smoke-link-reset``, ``unit_csi_port-sclk-reset``
   * - V2
     - One parity glitch or a missed VS end makes a field not good, so a whole
       frame goes out black and flagged.
     - medium
     - A field taken at its predicted parity stays good while the phase is
       confirmed and fewer than three misses are seen.
     - ``unit_output-parity-glitch``, ``output-parity-glitch``, ``timer_parity_glitch_unflagged``
   * - V3
     - The CSI-2 lanes had no skew budget, and the clock lane delay alone uses
       the D-PHY clock-to-data allowance over process, voltage and
       temperature.
     - medium
     - A lane skew budget with assumed figures, which shows the uncalibrated
       delay misses by 114 ps and states the board's choice.
     - *I/O timing*, CSI-2 lane skew (a listed miss until the board
       calibrates the delay)
   * - V4
     - The field store and output chapters disagreed on how long a pair's
       reads may take.
     - medium
     - One figure, the output chapter's, with the worst case recomputed.
     - *Field store*, read schedule, recomputed worst case
   * - V5
     - The channel enable was sampled at two frame starts, by the timer and by
       the scheduler, so one write could give either outcome.
     - medium
     - The timer applies the enable, and the scheduler's window for port
       settings is stated with a free order inside it.
     - ``csi2-smoke-channel-enable``
   * - V6
     - The decimation phase had three definitions, so after a dec reset a
       channel could send even frames.
     - medium
     - A decimated channel sends its odd-numbered frames.
     - ``csi2-smoke-decimation``, ``unit_csi_port-failover-rate``
   * - V7
     - Open points of the verification chapter were not settled in the
       specification.
     - medium
     - Settled in the output and field store chapters.
     - *Output path* chapter, settled points; ``output-smoke`` queue-depth check
   * - V8
     - Frame numbers were defined two ways for a disabled channel.
     - low
     - Numbers count frames started while the channel is enabled.
     - ``timer_disabled_channel``
   * - V9
     - The SDRAM read capture edge was described two ways.
     - low
     - Rising edge of cycle 5, as built.
     - ``fs_unit`` and ``unit_field_store`` data checks at the stated capture cycle
   * - V10
     - A mem reset leaves a row open past tRAS max and stops refresh, which
       the testbench counted as errors.
     - low
     - The contents are discarded, so the specification allows these two
       rules to break inside a mem reset window.
     - ``unit_field_store-mem-reset-excused``
   * - V11
     - Three chapters described a reset of ref alone, which cannot occur.
     - low
     - Stated once: ref is reset only with every domain.
     - *Clocks and resets*, *Crossings*
   * - V12
     - The port idle bit was defined with every lane in LP-11, which a running
       port never shows.
     - low
     - Defined on the data lanes.
     - *CSI-2 port*, port status
   * - V13
     - Clearing a port enable during the clock lane's HS entry had no stated
       outcome.
     - low
     - Outcome stated and tested.
     - ``csi2-smoke-enable-during-entry``
   * - V14
     - The floorplan chapter was missing.
     - low
     - Written after the first place and route.
     - *Floorplan*
   * - V15
     - Small numeric mismatches (EBR of the decode chain, PSNR spread, setting
       delivery time) and no device totals.
     - low
     - Corrected, totals in the specification.
     - *Decode chain*, *Decode quality*, *Specification* device totals

Release review
--------------

Before release 1.0 the design as built was worked through again: the
scenarios that had only run on short fields, the counters that had never
counted, the register transfers, the D-PHY counts, the clock lane and the
timing closure. Cases W1 to W19 were found, each with its failing case shown
on the design before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - In ``bringup`` channel 0 is disabled by a write that ends 12.8 us after
       a frame start, but the register file applied each byte at its
       acknowledge, so the timer skipped that frame and every later frame was
       one frame off the model's.
     - high
     - Every register written in one I2C transfer takes effect at its STOP,
       and the crossing carries the whole set.
     - ``tb_bringup_vc0_frames``, ``tb_write_together_frame_start``, ``tb_write_together_port_start``, ``control_settings_whole``
   * - W2
     - PORT_MAP and PORT_DOWN written in one transfer, stalled across a frame
       start, sent 36 packets of channels 2 and 3 on port A. PORT_ENABLE and
       T_INIT in one transfer started the clock 191 us before the STOP on the
       old T_INIT.
     - high
     - As W1.
     - ``tb_write_together_frame_start``, ``tb_write_together_port_start``
   * - W3
     - A top field starting on the first tick after ``store_ready`` rose took
       m = 0 in the RTL and 65535 in the model, so every later field of that
       channel went to the other buffer pair.
     - medium
     - m counts only on ticks with the field store ready, as the model does.
     - ``unit_output-rotation-writes``, ``unit_output-rotation-reads``, top level ``tb_channel_off``
   * - W4
     - Three broad lines of noise in mid-field dropped the vertical
       confirmation, flagged frames and relocked.
     - medium
     - A VS end at an unexpected position is a stray. The third stray in a row
       at one position re-syncs, the third field without a VS end drops the
       confirmation, and an expected VS end clears both counts. A real phase
       change relocks within 6F + 16 ticks.
     - ``unit_output-glitch-noise``, ``unit_output-glitch-rephase-time``, ``unit_output-glitch-rephase-bound``, ``unit_output-strays-*``
   * - W5
     - With the port side stalled, the line SRAM freed a slot when the tag
       FIFO showed its entry as the head, not at its pop, and wrote a new line
       into a slot still being sent (entry 114 wrong from word 2 on).
     - high
     - An entry is retired only once the FIFO has read the entry behind it.
     - ``unit_output-overrun-sram-rules``
   * - W6
     - ``T_HS_TRAIL`` written as 9 gave a trail of 131.3 ns against the
       125.2 ns maximum, and T_LPX and T_HS_EXIT of 0 gave 13.5 ns and
       26.9 ns.
     - high
     - Every D-PHY count is clamped to the limits of *CSI-2 ports*, D-PHY
       count limits, and a read returns the value in use.
     - ``tb_dphy_limits_*``, ``control_settings_arrive``
   * - W7
     - The ports' underrun and gearbox status reached no register,
       ``PACKETS_SENT`` counted abandoned packets, and the frame events were
       derived in the top level.
     - medium
     - ``PORT_ERRORS`` with interrupt bits 6 and 7, ``PACKETS_ABANDONED``,
       frames sent and dropped counted by the port scheduler.
     - ``tb_port_counters_*``, ``control_registers_port_errors``, ``control_counters_exact``
   * - W8
     - The fixed 34-tap DELAYG of the clock lane missed the D-PHY
       clock-to-data skew limit by 184 ps over process, voltage and
       temperature.
     - high
     - The clock lane runs on its own 90-degree edge clock, ECLKSYNCB and
       CLKDIVF on each side.
     - ``csi2-centre``, ``csi2-io``; *I/O timing*, CSI-2 lane skew (still 31 ps short when added linearly, README known issues)
   * - W9
     - The two edge clock dividers of a side can start one eclk cycle apart,
       so ``sclk_90`` trails sclk by 4.2 ns and the clock lane crossing has
       0.84 ns of setup.
     - high
     - ``ks_eclk_start`` checks the divider phase and slips the clock lane
       divider with ALIGNWD, and holds the port in reset until aligned.
     - ``csi2-centre-lag-a``, ``csi2-centre-slip``
   * - W10
     - The data lanes' LP output registers have no reset and took the
       gearbox's power-up value at the first sclk edge, so every receiver saw
       a sequence error at 3.7 us.
     - medium
     - The gearbox LP outputs and the data lanes' I/O registers start in
       LP-11, as the clock lane does.
     - ``tb_*_port_a_counters``, ``tb_*_port_b_counters``
   * - W11
     - The crossing check recognized synchronizers and held words by instance
       name and flagged the mem status snapshot path, whose held word has one
       bit and no index.
     - medium
     - The check sorts crossing endpoints by netlist structure (*Crossings*,
       *Crossing check*).
     - ``pnr-crossings``, ``pnr-crossings-negative`` (three faults planted in the real netlist)
   * - W12
     - The counter sweep grew to 32 counters, so visits come 33 ref cycles
       apart. A source a third above its clock could wrap the 7-bit event
       pointer between visits.
     - low
     - Bound recomputed at the design clocks (99 dec steps), stated in
       *Crossings*.
     - ``control_counters_exact``
   * - W13
     - Four channels on one port at every D-PHY count's maximum: a line burst
       takes 823 byte cycles, four take 3292 of the shortest line period of
       3299.3.
     - low
     - None needed. The port keeps up.
     - ``tb_port_full``
   * - W14
     - A top-level build of the testbench took 916 s, most of it one file of
       generated C++, which kept CI above 20 minutes.
     - low
     - The generated C++ is split into small files (109 s).
     - CI time in README status
   * - W15
     - The field store cleared its read credits with ``rst_mem || !up[c]``,
       which put the reset, three LUTs and one 20-flop reset net in one mem
       cycle (116.5 MHz on seed 1 of the sixth run).
     - high
     - A registered clear per channel (``credit_clear``), one cycle after
       ``up[c]``.
     - ``fs_unit``, ``unit_field_store``; place and route on four seeds (*Floorplan*)
   * - W16
     - The SDRAM controller chose ``bank_idle[next_bank]`` in logic, so its
       bank choice and its command address were placed up to 58 columns
       apart.
     - high
     - The next burst's bank state is registered a cycle early
       (``activate_ok``), so the ACTIVE decision and the address start from
       flip-flops.
     - ``make ooc UNIT=ks_field_store``; place and route on four seeds
   * - W17
     - The lower channels' resampler operand registers were placed beside the
       top multiplier row (dec 76.5 MHz on seed 1 of the seventh run).
     - high
     - Block RAM and multiplier regions per channel beside its ADC pins,
       given before placement. Regions on fabric cells stalled the static
       placer and are not used.
     - place and route on four seeds (*Floorplan*)
   * - W18
     - The clock lane's 90-degree clock on CLKOS2 of the right PLL has no
       dedicated route to an ECLKSYNCB, so the whole design stopped before
       routing.
     - high
     - The 90-degree clocks come from CLKOS, and the byte clock from CLKOS2.
     - ``make pnr``, ``csi2-centre``
   * - W19
     - The frame in which a camera returns contains the decoder's long
       acquisition line, so one frame-start interval is 750.35 line periods,
       above the 750 between two frame starts that *Specification*, *Frame
       timing*, gives. The rule holds in ticks, but one tick can last 7135
       samples during acquisition.
     - low
     - None in the design. The acquisition tick is stated as an exception in
       README known issues.
     - ``tb_acceptance_unplug_vc1_frame_intervals``

Release 1.1 review
------------------

The plan for release 1.1 (the per-frame embedded-data packet and balanced
failover) was reviewed in the same way before any of it was built. The
reading of release 1.0 by a board team added cases X1 to X6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - Frame starts at line periods 740 and 745 (vc0, vc1) and 750 and 755
       (vc2, vc3) with a frame-period boundary at 750 let two channels begin
       a frame in each period, yet all four send lines from 755 to 1460, 82.7 %
       of each lane, and then nothing for about 765 line periods. With phases
       0, 187, 375 and 562 no sliding-window rule can be met at all.
     - medium
     - In failover the carrying port sends alternate channels in the order
       of their frame-start phase, so never more than three channels are
       inside a sent frame.
     - ``unit_port_balance-r12_boundary`` and ``-r12_spread`` (at most 2
       and 3 inside), ``port_balance-stress``
   * - R13
     - On the carrying port vc0, vc2 and vc3 send from lines 0, 375 and 1312
       of the 1500-line cycle and vc1 relocks at line 450 or 1200. Either way
       four channels send together, and restoring the order by an extra skip
       takes a frame from a channel whose camera never moved.
     - high
     - The order is restored only by sending one extra frame, never by an
       extra skip, so no channel skips two frames in a row. In this case the
       four frames still overlap once, because each healthy channel must send
       its next frame before it could move. At 450 the relocked channel skipped
       the frame its relock cut and must send, an overlap of 82 line periods.
       At 1200 sending gives 45 and skipping 82, and the rule, which never
       sends an extra frame that leaves the frames bunched, skips.
     - ``unit_port_balance-r13_450`` and ``-r13_1200`` (four inside only
       within the relocked channel's first sent frame, no other gap above
       1500), ``port_balance-relock``
   * - R14
     - A snapshot written into its own FIFO at the frame start tick parts
       from its frame when a byte reset completes between the tick and the
       acceptance of the start entry, up to a line period later.
     - medium
     - The snapshot travels only inside the frame's start entry of the line
       SRAM, its words ahead of the first line.
     - ``unit_output`` scenario ``embedded_resets`` (byte resets released at
       eleven points across the start entry), ``unit_csi_port`` scenario
       ``embedded`` (sclk and byte resets inside the snapshot burst),
       ``unit_output`` scenarios ``reset_cut_hold`` and ``reset_cut_start``
       (dec resets at every byte cycle across the start entry, X21),
       top level ``tb_dec_cut_embedded``
   * - R15
     - Three payload words per channel turn each port's four-input word
       multiplexer into a sixteen-input one, about 320 LUT4 for two ports
       against a tenth of 1543.
     - medium
     - The payload words go through the line SRAM's data path and the port
       reads them like line words.
     - ``make ooc`` of the port units at 145c33d and after: the packet adds
       34 LUT4 (1.9 %) to the port side (``runs/growth_1_1.md``)
   * - R16
     - The scheduler sees each frame start one to three line periods after
       its tick. Two cameras 1 ppm apart stay within two line periods of each
       other for about 5000 frames and the order seen could swap on any of
       them, each swap forcing a rebalance.
     - medium
     - The order comes from a dec line-period count stamped into the frame
       start entry, with a hysteresis of several line periods. The rule uses
       the gaps between the channels' next sent frames rather than their
       order, so a swap of two close channels changes nothing.
     - ``unit_port_balance-r16`` (no extra frame in 24,000 frame periods),
       ``unit_port_balance-together``
   * - X1
     - The comb's line stores were taken to return the old word when the
       other port writes the address read on the same edge, which the vendor
       documents do not promise. The video delay's idle read of address 0 met
       the write of the first sample after every reset, and the line SRAM's
       idle read rested on a word being written.
     - medium
     - No read uses a block RAM's word for a same-edge write by the other
       port. The chroma memories are marked collision don't care and the
       video delay reads only on a remodulator step. The line SRAM reads only
       for a word being fetched. The block RAM models spoil such a read.
     - ``netlist_ram_models_*``, ``netlist_ram_models_negative``,
       ``netlist_chroma_collisions`` and its negative,
       ``netlist_prim_collide_negative``, netlist smoke run (*Floorplan*,
       *Block RAM port collisions*)
   * - X2
     - An SoC reads a register with the address written, a repeated START and
       the read, which no test made. A STOP or START in place of the eighth
       bit of a byte made the slave write that byte and move the address.
     - high
     - The slave takes a byte only when SCL falls after its eighth bit.
       *Interface* gives the outcome of every cut byte, repeated START and
       read past the last register.
     - ``tb_i2c_repeated_start``, ``tb_i2c_sr_writes``,
       ``tb_i2c_bus_errors``, ``tb_i2c_planted``
   * - X3
     - ``OVERRUNS`` and ``UNDERRUNS`` had never counted through the top
       level. The camera jumps of ``tb_late_lines`` fell so that only one
       delay lay inside a frame.
     - medium
     - Two lines of one frame are stretched by 0.9 of a line. No legal
       stimulus overruns a line SRAM (README known issues).
     - ``tb_late_lines`` (underrun, interrupt, end reason 0x09),
       ``tb_port_full_negative`` (overruns with the D-PHY counts opened),
       ``tb-off-range`` (underruns of a camera beyond the line-lock range)
   * - X4
     - The frame in which a replugged camera returns held the decoder's
       acquisition line and lasted 750.32 line periods.
     - low
     - A long acquisition line after a whole search line keeps a flywheel
       tick at 3600 samples.
     - ``decode-flywheel-tick`` and its negative, full-size unplug run
   * - X5
     - ``control_ooc``, ``csi2-ooc`` and the no-overrun check of
       ``tb_port_full`` had no case that must fail, and the result script
       passed a log cut before routing on its placement estimate.
     - medium
     - The Fmax is read only after routing. Each check has a planted bad
       input.
     - ``control_ooc_negative_target``, ``control_ooc_negative_unrouted``,
       ``csi2-ooc-negative-target``, ``csi2-ooc-negative-unrouted``,
       ``tb_port_full_negative``
   * - X6
     - The release did not run the Murphi models, redid its stages by date,
       kept a listed miss that passed, and never measured the prepare times
       at the pads.
     - low
     - ``make release`` runs ``make model``, stamps its stages by content and
       names every listed miss that passed. The four-state run measures the
       prepare times of every lane.
     - ``release-model``, ``stamp-selftest``, ``summary-selftest``,
       ``tb_xcheck_hs_prepare``, ``tb_xcheck_clk_prepare`` and their
       negative ``tb_xcheck_prepare_negative``

Release 1.2
-----------

The plan for release 1.2 (virtual channel maps, the frame timestamp, balanced
failover at resets and relocks, and every mode under reset and traffic) was
reviewed in the same way before any of it was built, on top of release 1.1 as
built. A reading of release 1.1 as built, with one ``make release`` run on a
clean clone, added cases X7 to X14.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - A non-continuous clock lane makes ``T_CLK_ZERO``, ``T_CLK_PRE`` and
       ``T_CLK_POST`` act on every burst. At their maxima, with the data
       counts at theirs, a line burst takes about 1657 byte cycles and two
       channels need 3314 of the 3299.3 byte cycles of a line period, so a
       legal setting overruns. Stopping the clock lane at port down also
       makes a restart take 3 to 20 line periods.
     - high
     - No clock mode is added. The clock lane stays in HS while a port runs,
       as in release 1.1, with the count limits that rest on it.
     - ``tb_port_full`` with every D-PHY count at its maximum and its
       negative ``tb_port_full_negative`` (release)
   * - R18
     - A map taken at each channel's own frame start tick opens two frames on
       one virtual channel. One write swaps the virtual channels of channels
       0 and 1 on port A, and channel 0 takes VC 1 while channel 1's VC 1
       frame runs on for up to 19 ms. A per-port normal map (0, 1, 0, 1) also
       collides at every failover.
     - medium
     - The scheduler takes the virtual channel at the frame start entry, from
       the normal map or from a failover map while a port is reported down.
       A frame whose virtual channel is still open on its port is dropped
       whole, counted in ``VC_DROPS`` and flagged in ``IRQ_VC_STATUS``.
     - ``unit_csi_port`` virtual channel scenarios against the
       open-VC rule; top level ``tb_vc_swap``, ``tb_vc_timing``,
       ``tb_vc_failover`` and ``tb_settings_mid_frame`` with the receiver's
       ``frame_start_on_open_vc`` and ``packet_on_closed_vc`` counters and
       their planted streams; ``control_registers`` for ``VC_DROPS`` and
       ``IRQ_VC_STATUS``; full size ``failover_vcmap`` (release run of
       98771bd, every check passes)
   * - R19
     - Points at 0, 375, 750 and 1125 and an sclk reset at stamp 500 cut the
       frames at 0 and 375. Counted as skipped, they move their channels onto
       750 and 1125, and all four are inside sent frames from 1125 to 1470.
       After a dec reset the four cameras lock together, every first frame
       starts within 3 us of one stamp, no channel has a point, and all four
       decide alike.
     - high
     - A cut frame keeps counting as sent, so its channel's next whole frame
       can start 3000 line periods after its last whole one. The scheduler
       sees a dec reset on the line SRAM crossings and forgets every
       decision, and channels with no decision since then are split by
       channel number (0 and 2 send, 1 and 3 skip).
     - ``port_balance-case-r19_sclk`` and its negative
       ``-r19_sclk_negative``, ``-r19_dec_reset``, ``-r19_byte_reset``,
       ``port_balance-sweep-restart-skip-run``; ``unit_port_balance-r19_sclk``,
       ``-r19_dec_reset``, ``-r19_byte_reset`` with the planted copy without
       step 2. Each reset alone while a port decimates at the top level
       (``tb_reset_dec_failover``, ``tb_reset_mem_failover``,
       ``tb_reset_byte_failover``, ``tb_reset_sclk_a_failover``,
       ``tb_reset_sclk_b_failover``); at full size ``failover_reset_dec``
       and ``failover_reset_sclk`` (release run of 98771bd, and lengthened
       at c0b5a21, every check passes)
   * - R20
     - With healthy points at 0, 375 and 1312, each after a skip, a channel
       relocking at 1200 overlaps the other three from 1875 to 1922 if it
       sends and from 1950 to 2034 if it skips. The overlapping phases span
       881 line periods, more than one skip moves, and a second skip would
       take the relock at the port to 10.04 fields.
     - medium
     - No channel skips two frames in a row. Step 5 sends a frame where that
       removes the overlap. What remains lies within the relocked channel's
       first sent frame, at most 720 line periods, and fits the lanes at the
       D-PHY maxima (*CSI-2 ports*, *Relocks*).
     - ``port_balance-case-r20``, ``-r20_send``, ``-relock_overlap`` and its
       negative, ``port_balance-sweep-*`` in steps of 50 line periods, the
       sweep in steps of 10 by hand (*CSI-2 ports*, *Relocks*);
       ``unit_port_balance-r13_1200``, ``-relock_overlap`` with the planted
       copy without step 5. At 720 lines ``failover_relock_worst`` and the
       ``_vc1_relock_at_port`` checks of the relock scenarios (release run
       of 98771bd, all pass)
   * - R21
     - A clock lane stop at reset through the normal trail cannot be built,
       because the sclk reset holds the output cells and the byte reset the
       sequencer.
     - low
     - The release 1.1 stop at reset stays as specified.
     - no test beyond the release 1.1 ones (``unit_csi_port`` reset cases)
   * - X7
     - The ROM table generator broke the tie between the two equal centre
       taps of the half-sample luma phase by the order that ``np.argsort``
       gave, which the last bits of a least-squares solve decide, so another
       numpy build wrote another table and ``decode-tables`` failed.
     - medium
     - Every choice of the generator treats values closer than 1e-7 LSB as
       equal and breaks the tie by the lower index, so it writes the same
       tables on every host. ``.ci/run`` installs numpy.
     - ``decode-tables``, ``decode-tables-noise`` (the generator with
       noise added to its intermediates writes identical tables) and their
       negatives
   * - X8
     - The acceptance runs of release 1.1 were shorter than those of
       release 1.0, and no port's load was judged while it carried all four
       channels.
     - medium
     - Every scenario runs at least its release 1.0 length, each port is
       judged while it carries all four channels for three frame periods or
       more, and each healthy channel gets three intervals after its lock.
     - ``tb-acceptance`` (release run of 98771bd at these lengths)
   * - X9
     - The negative of the sent-interval check moved a frame ahead of the one
       before it, and the unsigned interval wrapped, so it was rejected for
       the wrong reason.
     - low
     - An out-of-order sent frame fails its own check, and the negative
       takes one frame out.
     - ``*_sent_order`` and ``*_sent_intervals`` with their negatives in
       the four failover scenarios (``runs/acceptance.md``)
   * - X10
     - The decoder alone reached 106.4 MHz against the 108 MHz that a third
       above 81 MHz asks.
     - low
     - The resampler's job registers load on every cycle, so the pixel fire
       no longer enables some 240 registers beside the multipliers.
     - ``decode-rtl-ooc-ks_decoder`` (128.4 MHz at 11b0206,
       ``runs/decode_ooc.md``)
   * - X11
     - A camera outside the range of line lock, or one that loses and regains
       sync every few lines, had never run at 720 lines.
     - medium
     - *Decode chain* and *Output path* state what such a camera gives. In
       release 1.2 its no-signal frames followed the camera's own rate, which
       missed the nominal rate. Release 1.3 puts them on the frame timer's
       flywheel (R23).
     - ``tb-off-range`` (release run of 98771bd): 0.15 % and 0.3 % slow, 0.3 %
       fast and 3 syncs left out in every 40 lines
   * - X12
     - Nothing in the RTL checked that a frame's start entry left the frame
       timer before the next frame start tick overwrote its snapshot.
     - low
     - A simulation check in ``ks_line_sram`` stops the run when the next
       snapshot is loaded before the start entry was written.
     - ``output-snapshot-hold`` and ``output-snapshot-hold-negative``
   * - X13
     - The planted faults all lay in logic of release 1.0.
     - low
     - Rows M5 to M13 drawn with the project's script on the balance, the
       snapshot, the line SRAM's snapshot words, the VC map and the
       timestamp. M9 to M12 are equivalent and stay listed.
     - ``mutation`` (``make test``)
   * - X14
     - A frame start that an overrun moves onto a bare entry goes out without
       its embedded-data packet, while *Interface* said every such frame
       carries one.
     - low
     - *Interface* states the exception, and the overrun that causes it
       counts in ``OVERRUNS``.
     - ``unit_output-overrun-bare-start``

Release 1.3
-----------

The plan for release 1.3 was reviewed in the same way before any of it was
built, on top of release 1.2 as built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - An SDRAM test started under traffic by masking the controller's ready
       leaves the crossings out of reset. After the test the arbiter grants
       the old requests, the de-interlacers take their words as the first
       words of new fetches, and every later read is shifted until a reset.
     - high
     - A start holds the field store's crossings and arbiter in reset through
       their handshakes, as a mem reset does, the engine issues its first
       burst only when the controller is idle, and the hand-back releases the
       crossings into the store's normal restart (*Field store*, *SDRAM
       test*, *Start and hand-over*).
     - ``tb_memtest_queued_reads`` (a request queued and words owed on every
       channel at the start, every frame after the restart matching the
       model), ``tb_memtest_streaming``, ``tb_memtest_failover``, and the
       early-end cases of ``unit_sdram_test``
   * - R23
     - If "not locked" switches the frame timer between camera and flywheel
       ticks, a camera that locks and loses lock repeatedly switches many
       times a frame, and a camera tick just after a flywheel tick adds a
       line, so frames follow neither rate and a slow camera can overrun its
       line SRAM. If the timer's field tracking takes flywheel ticks, which
       carry no line kinds, the vertical phase never confirms and no camera
       relocks.
     - high
     - Field tracking, field writes and the fetch of pair 0 take every
       camera tick. The frame slot takes camera ticks only while the timer is
       Locked, at a usable tick, at a parity re-phase and after a dec reset,
       and otherwise a 3600-cycle flywheel that restarts at each of them
       (*Output path*, *Slot ticks*). The relock cut is the only way back.
       Flagged lines keep a fetched pair, and a second snapshot waits for the
       start entry of a cut frame that holds only its line 0.
     - ``unit_output`` scenario ``flywheel`` (rate, relock, a cut frame of
       one line), the ``_vc1_frame_interval`` and ``_vc1_nominal_rate``
       checks of ``tb-off-range``
   * - R24
     - The board has one DQM pin per SDRAM device and the controller drove
       both from one mask bit, so a stuck DQM line of one device is never
       exposed by a phase that masks byte lanes.
     - medium
     - The controller's write mask is one bit per device, and the mask phase
       masks each device in turn (*Field store*, *SDRAM test*, *Phases*).
     - ``unit_sdram_test`` faults ``dqm0_low``, ``dqm1_high`` and
       ``dqm1_high_pulled`` in the bus model, each against the fault table
   * - R25
     - A read of the ADC input check answers from the last status word, up to
       about 300 ns old, and its clear reaches dec through a synchronizer
       later still, so about 50 samples fall in neither read. A single clip
       or the only high of a bit can be lost.
     - medium
     - Dec empties each channel's set in the cycle that copies it into the
       held word of ``adc_stat``, the register file merges every round into
       its own set, and a read of offset 0x00 moves that set into the shadow
       and empties it on one edge (*Decode chain*, *ADC input check*).
     - ``control_adc_check``: single-sample clips within 0.6 us of every
       read strobe on both seeds, each read one run of codes, five planted
       faults caught. At the top level ``tb_adc_round`` plants 40 markers
       from 32 samples before to 7 after each read's move
   * - R26
     - With the seed in ``SOURCE_ID`` each seed needs its own synthesis, and
       a changed constant moves the control block's mapping by up to about
       1,100 LUT4, so the four seeds no longer stand for one image.
     - medium
     - ``flow/source_id.py`` hashes the RTL, constraints and flow settings
       without the seed, and make gives the value to yosys as a top-level
       parameter (*Verification*, *Build identity*).
     - ``source-id-repeat``, ``-copy``, ``-byte``, ``-seed``,
       ``synth-source-id`` and its negative, ``tb_source_id`` over I2C on a
       top level built with 0x5A3C96E1

Release 1.2 as built
--------------------

Release 1.2 (98771bd) was read again as an engineer taking the image into
production would read it, with one ``make release`` run on a clean clone of
main at 75738ed on a loaded machine. It added cases X15 to X20.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X15
     - A decimated channel that skipped frame n and loses frame n+1 to the
       open-VC drop also skips frame n+2, so its sent frames are four frame
       periods apart, and a failover map with two channels on one virtual
       channel repeats this on every frame.
     - medium
     - A frame dropped for its virtual channel counts as skipped, so the
       channel sends its next frame unless four channels would be inside
       sent frames. Two channels that share a virtual channel send at 15
       frames/s only when their cameras are nearly in phase, which *CSI-2
       ports* states with its reason.
     - ``unit_csi_port`` scenario ``vc_drop`` against the model,
       ``tb_vc_drop_failover`` (a swap of two decimated channels inside a
       frame and a duplicate virtual channel, sent intervals and channels
       inside sent frames reported), ``system_model`` check
       ``vc_drop_next_sent`` and its negative
   * - X16
     - The resampler's coefficient addressing assumes that no two pixel
       fires fall in consecutive dec cycles, which only the minimum step of
       line lock guarantees, and nothing checked it.
     - low
     - A simulation check in ``ks_resampler`` stops every unit, top-level and
       acceptance run on two fires in consecutive cycles.
     - ``decode-rtl-fire-spacing`` in Icarus and Verilator, with a planted
       step of 1.5 samples that each must stop on
   * - X17
     - After a mem reset ``store_ready`` falls a few dec cycles after the
       first edge with ``sdram_cke`` low, and no check covered a line tick in
       between. The SDRAM test opens the same window at its start.
     - low
     - *Output path* bounds what a line whose tick falls in the window
       carries. The harness takes each channel's field store from its model
       at the RTL's instant, less the model's measured lead.
     - ``tb_mem_reset_tick`` with its negatives
   * - X18
     - The known-miss list held a pattern, which also hid any new check whose
       name matched it.
     - low
     - Every listed miss is a full check name, and the summary and the
       release report fail on a name with a wildcard.
     - ``summary-selftest`` and the release report's self-test, each with a
       planted pattern
   * - X19
     - The harness learned a register write at the end of its I2C transfer,
       about 2.5 us after the stop that applies it, so a frame start packet
       in between could be credited to the wrong channel with cameras in
       phase.
     - medium
     - The harness applies each write at the register file's commit strobe
       and weighs the settings that the byte domain holds when the packet is
       decided.
     - ``tb_vc_in_phase`` (cameras in phase, equal frame numbers, a map
       write between the stop and the end of its transfer in every round),
       and its second bench with the old timing, which must fail
   * - X20
     - The full-length rate run was stopped by a one-hour wall-clock limit at
       157.0 ms of simulated time on a loaded machine.
     - low
     - ``tb_full`` starts with the acceptance runs under their 28,800 s
       limit, and the release report gives the simulated time that a run
       stopped by its limit had reached.
     - release run (``tb-full`` in the ``tb-acceptance`` group); in the
       candidate release run of 86e2d73 it ran its five frames, 172.3 ms, in
       49.3 minutes, and in the release run of 786b93b in 34.1 minutes,
       without reaching the limit

Release 1.3 as built
--------------------

After release 1.3 (786b93b) a dec reset aimed into a line burst of a port
showed case X21, which release 1.4 fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X21
     - A dec reset that drops the line SRAM crossing while an entry is on
       the lanes also turns the first two words of the channel's next entry
       black. These are bytes 0 to 7 of the next frame's embedded-data
       payload (format, lock state, gain, clamp and the low half of the field
       count) or the first four pixels of its line 0. No earlier test aimed
       a dec reset into an entry in progress.
     - high
     - The read side clears its black-word flag when it loads the next
       entry, so only the entry in progress at the drop finishes in black.
     - ``unit_output`` scenarios ``reset_cut_hold``, ``reset_cut_start``,
       ``reset_cut_wait`` and ``reset_cut_line`` (a dec reset at every byte
       cycle from the start entry's load to line 2), top level
       ``tb_dec_cut_embedded`` and ``tb_dec_cut_line`` (resets aimed into the
       frame start, embedded-data and line bursts and between entries). Each
       fails on the release 1.3 line SRAM.

Release 1.4 as built
--------------------

The layout of release 1.4 (bafa8b2) met every clock on its four seeds, but
dec kept only 4.4 % on seed 37, under the 5 % that every clock keeps on
each seed. That is case X22. main fixes the cones listed below, and its
layout keeps at least 14.0 % on every clock and seed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X22
     - A deep cone that the placer spreads takes a clock below 5 % on some
       seed whenever the netlist changes: the resampler's tilt queue control
       (dec 4.4 %, ten LUTs behind a 1.65 ns route), and, in the first layout
       with that fixed, the byte path from the port's reset copy through the
       gearbox's link ready to the line SRAM reads (byte as low as 74.11 MHz)
       and the SDRAM test's expected word and the mem reset copy's route to
       its DCCA (mem as low as 137.31 MHz), and, after those, the SDRAM
       controller's refresh request, packed alone far from its readers
       (mem 135.94 MHz). No check judged the 5 % aim.
     - medium
     - The resampler's tick, tilt take and tilt queue pop come from four
       flags computed a cycle ahead, the decoder registers its line outputs,
       each gearbox's reset bridge takes a byte reset copy of its own, the
       SDRAM test compares the read tag a stage earlier, and the floorplan
       pins each reset copy that drives a DCCA beside the DCCA and each
       SDRAM data pin's fabric stages beside the pad and halfway to the
       field store. The gearbox hands its link ready to its write side and
       to the port through one register, and the SDRAM controller forms its
       refresh request with no enable or reset. Layout of 857c2ce: byte at
       least 20.2 %, dec 14.0 %, mem 17.5 % on every seed.
     - ``pnr-margin-seed-N`` for each seed of ``make pnr`` (fails on the
       release 1.4 layout of seed 37), ``pnr-margin-selftest``,
       ``resampler-flags-proof`` with its four planted faults, the decode
       RTL tests against the model, ``unit_csi_port`` and ``csi2-smoke``
       with their planted link faults, the field store unit benches, and a
       one-time equivalence proof of the refresh request (*Place and route*
       run record)
