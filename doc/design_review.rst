Design review
=============

The plan was reviewed before any design work by working concrete cases through
it, from the requirements and the plan alone. Every finding below has a failing
case, and the plan was fixed before the RTL was written. A second review of the
fixed plan added S1 to S5. The Murphi models added F1 to F6, which are numbered
as in Protocol models, where each case file is described. T1 is a change that
the routed top called for, and R11 to R15 come from the review of the revision
after the first full pass (outline at 54%, port buffers, trunk and drop). R16
to R19 come from the review of a proposal to divide the drop limit again after
release 1.1, which was withdrawn. The shares stay 0.5% in a partition and 2.5%
at the top. R20 to R24 come from the review of the macro clock gates of
release 2.0 (architecture, section on the revision at release 2.0). R25 to
R29 are faults of release 2.1 shown by directed cases after it was signed
off, and are mended in release 2.2. R30 is such a fault of release 2.2,
mended in release 2.3.

Each row names what covers it: a testbench run (``+test=NAME``), a run of
``make model`` (run names as in Protocol models), one of the project's check
scripts, or the sign-off command's checks of a level (``signoff run
signoff/port_deskew.toml`` and ``signoff run signoff/ingress_packer.toml``,
written as sign-off below). A check on a routed database cannot run before
routing, and those rows stay open until then.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Gate enable registers and the root synchronizers on the early root
       clock (80 ps) against 480 ps elsewhere give 400 ps of skew in the top,
       and ``core_reset`` launched early fails hold at FF in every partition
       by about 100 ps.
     - serious
     - Every ``clock_root`` register hangs on a free-branch leaf balanced to
       480 ps beside the gates. An enable then has 415 ps at SS, and the
       400 ps offset meets hold at FF. The built trunk's arrivals and enable
       budgets are in the trunk plan (Gate enables), and T1 moved the
       cluster gate.
     - ``scripts/clock_targets.py`` on the routed top (``make
       check-clock-targets``), sign-off's gating slack of the top at SS and
       FF
   * - R2
     - Lane 0 leads lane 3 by 100 words at a 16,384 interval, and acquisition
       starts between their markers. Lane 3 holds for 16,284 words, overruns,
       and the release pairs marker k with k+1.
     - serious
     - A marker still missing 104 column reads after the first one (fewer
       for a marker interval under 209) restarts acquisition (see S5).
     - ``+test=skew_large``, ``+test=model_cases``, model runs ``pipeline``
       and ``pipeline_backlog``
   * - R3
     - The registered marker flag is seen one read late, so a hold acts a
       word late. With one word of skew the flags never meet, and with read
       bubbles about half of all acquisitions end a word off.
     - serious
     - The flag carries its read address, a held lane's pointer goes to that
       address + 1 and keeps its flag, and columns read while a lane is held
       are not passed on.
     - model runs ``pipeline`` and ``pipeline_hold``, ``+test=skew_small``,
       ``+test=skew_large``, ``+test=model_cases``
   * - R4
     - A core reset alone with 100 words of skew brings the read pointers out
       at 0 while the writers run. Apparent occupancy reaches 157 of 128 and
       stale words come out. A gate closed for microseconds does the same.
     - serious
     - Every acquisition loads each read pointer from its synchronized write
       pointer, and the writer detects an overrun against a synchronized free
       pointer 8 words behind the read pointer, which restarts the port and
       sets an error bit.
     - ``+test=core_reset``, ``+test=lane_reset``, ``+test=ring_gated`` (a
       port gated for a microsecond while its lanes write)
   * - R5
     - A setting written while a port is gated waits on a handshake into the
       stopped core domain, so the ring stops answering beyond it, and a value
       that did land is cleared by ``core_restart``.
     - serious
     - Settings live only in the ring domain. The lane and core logic reload
       them through a change toggle and at every restart, and status is
       pushed into the ring domain.
     - ``+test=ring_gated``
   * - R6
     - Credits withheld for about 120 cycles fill the output FIFO and the
       gearbox, then overrun the earliest lane, so up to a marker period of
       misaligned words goes out valid. A lane with ``rx_valid`` held low keeps
       its lock and stalls the port unseen.
     - serious
     - With no free entry the gearbox drops whole words and counts them. A
       lane unlocks after ``SILENT_LIMIT`` cycles without a valid word, and
       overruns restart the port as in R4.
     - ``+test=credit_stall``, ``+test=lock_loss``
   * - R7
     - Lane budgets counted from the top's clock tree fail hold at FF on all
       1,040 lane inputs, while the partition view passes.
     - serious
     - Lane budgets count from the ``rx_clk_N`` pin at both levels, the input
       registers sit on a shallow branch, and the partition pads the rest of
       the hold itself.
     - sign-off's hold slack at FF on both levels. Flat timing of the lane
       inputs waits for the project's flat timing script, which is not yet
       written.
   * - R8
     - Four credits at once put the last word on the bus in cycle 7 with a
       four-stage read.
     - serious, fixed in part
     - The read is three stages, so an uncontended credit takes 3 cycles
       against 5. The bus sends one word per cycle, so four credits at once
       still put the last word out in cycle 6. The specification states both
       bounds.
     - ``+test=credit_stall`` (checks of both bounds)
   * - R9
     - A throughput window that ends on bus events moves by about 6 ns at each
       end, more than the 2.3 ppm margin of 212.50048 Gb/s over the bound.
     - minor
     - The window is timed by marker arrivals at the lane pins and counts the
       bits of whole marker periods, and the run checks that every offered
       word was delivered.
     - ``+test=workload`` (``FIGURE port_gbps``)
   * - R10
     - With the G3 tap 30 ps late and the cluster tap 30 ps early, the skew
       across the block reaches the limit of 100 ps.
     - minor
     - Taps are planned within 10 ps of one another and each level's spread
       at 40 ps, the trunk is planned from partition views written without a
       driving cell, and the routed skew, not the 30 ps tap tolerance, is the
       binding check.
     - ``scripts/clock_targets.py`` with the tap plan
       ``flow/ingress_packer/clock_taps.tsv`` on the routed top
   * - S1
     - A single corrupted marker in lock makes the marker column a mismatch,
       which would restart the port.
     - serious
     - In lock the controller counts the marker period and removes the
       expected marker column even with flags missing. Only ``MISS_LIMIT``
       consecutive misses restart, and a lane is realigned only when its
       marker is seen 1 to ``DRIFT_LIMIT`` words off.
     - ``+test=lock_loss``, ``+test=model_cases``, model run
       ``alignment_markers``
   * - S2
     - Credit counters had no reset value or maximum, and credits returned
       around a core reset could leave the top and the decoder disagreeing.
     - serious
     - Counters reset to 0 and stop at 15, a credit at the maximum is ignored
       and sets an error bit, credits during ``core_reset`` are ignored, and
       the decoder resets its credit side with ``core_rst_n`` and starts
       returning credits 4 cycles after its release.
     - ``+test=core_reset``, ``+test=credit_stall``
   * - S3
     - A realignment adds or removes columns in its period, which shifts the
       gearbox phase and misaligns every later word.
     - serious
     - Exactly ``I - 1`` payload columns per marker period reach the gearbox
       during a realignment, and only that period's payload may be damaged.
     - ``+test=wander``, ``+test=model_cases``, model run
       ``alignment_slips``
   * - S4
     - A partition could not tell whether the top had accepted its word.
     - serious
     - ``pack_slot`` is high only in the port's slot when its FIFO has room,
       and a word moves exactly when ``pack_slot`` and ``pack_valid`` are both
       high.
     - ``+test=normal``, ``+test=credit_stall``
   * - S5
     - Releasing the held lanes at the acquisition timeout leaves a backlog
       of mismatched words behind the markers.
     - serious
     - The timeout restarts acquisition and reloads the read pointers from the
       synchronized write pointers instead of releasing the held lanes.
     - ``+test=skew_large``, model run ``pipeline_backlog``
   * - F1
     - After a one-word slip a lane finds its marker one word off in every
       period and drops lock after ``UNLOCK_COUNT`` periods, so two words of
       drift cost the port its alignment.
     - serious
     - In lock a marker within ``DRIFT_LIMIT`` words of the expected place
       is a hit and becomes the new reference. Only a window with no marker
       is a miss.
     - model runs ``alignment_lane_rule`` (fails without the window) and
       ``alignment_slips``, ``+test=wander``, ``+test=model_cases``
   * - F2
     - A realigned lane has no marker in the marker column and counts as a
       miss, so slips in ``MISS_LIMIT`` periods in a row restart the port.
     - serious
     - Hit or miss is decided ``DRIFT_LIMIT`` columns after the marker
       column, and a marker seen within the window counts as present.
     - model runs ``alignment_miss_rule`` (fails with the old rule) and
       ``alignment_slips``, ``+test=model_cases``
   * - F3
     - The acquisition timeout must exceed the largest lane offset by one
       read. With 100 words of skew, 2 of drift and 1 of synchronizer
       quantization, 104 leaves no margin, and one word more makes the port
       time out in every period.
     - serious
     - None in the RTL. The timeout stays at 104 and the specification
       states the bound. A timeout of 108 would give four words of margin at
       a fill of about 125 of 128 with the free pointer reserve, and is
       left open.
     - model runs ``pipeline_timeout`` (fails at 4 reads) and ``pipeline``,
       ``+test=model_cases`` (100 words of skew with 2 of wander)
   * - F4
     - With a marker interval below about the timeout plus the skew, the
       restart after a timeout lands between the next markers again and the
       port never aligns. Shorter still, markers of different periods are
       paired and nothing detects it.
     - serious
     - The timeout is limited to ``(I - 1) / 2``, which stops the pairing.
       The specification requires ``I >= L + D + 10`` of software, 217 for
       100 words of skew, and the register does not check it.
     - model runs ``pipeline_interval`` and ``pipeline_pairing``,
       ``+test=model_cases`` at a 256-word interval. Shorter intervals are
       not replayed in the testbench. Since then ``+test=skew_large`` also
       runs 217 and 209 (Interfaces, Boundary cases).
   * - F5
     - The largest lane FIFO fill is the timeout plus 3 words of wander and
       3 of read pipeline, plus the words in the write pointer's
       synchronizer, about 113 of 128 against 108 in the plan.
     - minor
     - None needed. With the 8-word free pointer reserve the writer sees
       at most 121 of 128 words.
     - model runs ``pipeline_occupancy`` (fails at a depth of 10) and
       ``pipeline``, ``+test=skew_large`` and ``+test=model_cases`` (no
       overrun bit)
   * - F6
     - A held lane that keeps the pointer it has when its flag is seen loses
       payload column 1, and a timeout that keeps its backlog overruns the
       FIFO.
     - serious
     - The specified rules: a held lane's pointer goes to its flag address
       + 1, and a timeout restarts with the pointers reloaded.
     - model runs ``pipeline_hold`` and ``pipeline_backlog`` (both fail
       with the old rules) and ``pipeline``, ``+test=model_cases``,
       ``+test=skew_large``
   * - T1
     - The cluster gate in the gate bank at the root takes its clock at
       about 150 ps, while its per-cycle enable is decoded from
       ``pack_valid`` registers up to 520 um away that are clocked near
       550 ps. Routed, the enable missed setup at SS by 46 ps.
     - serious
     - The cluster gate and its four decode cells are placed at the cluster
       tap instead, where the gate's clock arrives at about 360 ps and the
       farthest ``pack_valid`` is 175 um away. The netlist is unchanged and
       the credit latency stays at 3 cycles.
     - gate-enable report of the routed top (``make final-ingress_packer``),
       ``make check-clock-targets``. The review of this revision found no
       fault in the gate's gating, its enable timing at SS and FF, scan
       shift or core reset. The figures are in runs/closure_clock.rst.
   * - R11
     - The strip must keep 39.2 um under the cluster for the bus and the
       trunk rows. A 110 x 101 um partition at 3:1 leaves about 34 um.
     - serious
     - The partition is 113.6 x 97.7 um and the top 516.8 x 172.3 um, which
       leaves 39.7 um under the cluster above four port buffer rows. The
       built floorplan's generator reports 40.4 um (Floorplan, Bus strip).
     - global route of the new outline (no overflow), ``make
       check-clock-targets``, sign-off's ``die_area_um2`` goal
   * - R12
     - Sign-off adds ``macro_mw`` to each macro's Liberty power. With no
       ``macro_mw`` the macros count their Liberty power, above the
       specification's 3 mW and 2 mW.
     - minor
     - The grid is designed to the Liberty figure. Where it misses 2.5%
       there, the drop with each macro at the specification's power stands
       in (``make ir-spec``) and the command's item stays pending.
     - sign-off's ``ir`` at both levels, ``make ir-spec`` and ``make
       ir-liberty`` on the routed top
   * - R13
     - The insertion estimate for the new outline leaves out the taller west
       column. With nothing recovered the worst ``clk_core`` insertion
       reaches 592 to 596 ps.
     - serious
     - The trunk is planned at or under 590 ps (doc/trunk_plan.rst): every
       trunk cell and the regional gates in their super low Vt form, the
       trunk's layers and length limits set in every routing session, and
       pads that never leave a branch further past the latest than it was
       short.
     - the trunk plan's routed comparison, ``make check-clock-targets``
   * - R14
     - Two rows cannot hold 66 lane buffers under a 6.4 um pin group.
     - serious
     - Four rows under the partitions, the buffers packed column by column
       under each group (``flow/ingress_packer/port_buffers.tcl``).
     - floorplan check, sign-off's ``electrical:port_buffers``
   * - R15
     - 54% taken on the synthesized netlist ends at 67% routed.
     - serious
     - The partition is sized with the routed growth (1.32 times the
       synthesized cell area) and held to one point of 54% on the routed
       database.
     - ``make check-channel-width`` (the utilization check), sign-off's
       ``die_area_um2`` goal
   * - R16
     - Neither level sets a power window, so the drop's power is averaged over
       the whole workload run, and the bring-up with the partition gates
       closed until lock and the drain (16% of the run) lower it. The drop of
       sustained traffic is higher.
     - serious
     - Both sign-off configurations take power over the workload's sustained
       traffic (``from_ns`` and ``to_ns`` on the figures the workload prints,
       1103.5 to 8843.5 ns), and ``make ir-spec`` and ``make ir-flat`` take
       their cell powers from those runs. The top's power rose from 237.2 to
       255.7 mW and its drop at Liberty power from 2.60% to 2.94%.
     - sign-off's ``power`` and ``ir`` at both levels, ``make ir-spec``
       (runs/closure_power.rst)
   * - R17
     - The two levels' worst drops do not bound a cell. The top puts each
       partition's current on one node joined to all its pins and the
       partition holds its pins ideal, so the top's M6 between its landings
       over a lane FIFO is counted at neither level.
     - serious
     - ``make ir-flat`` solves the routed block once, with each partition's
       cells and grid in place of its node, at the sustained window, against
       3% per rail with the specification's macro powers, and gives the
       Liberty-power figure beside it. No partition cell reads more there
       than the two levels' drops added at its place.
     - ``make ir-flat`` in ``make signoff``
   * - R18
     - A partition share of 0.3% would lie below the 0.272% to 0.316% that
       builds of the same grid read.
     - minor
     - The partition's share stays 0.5%. It reads 0.233% at the sustained
       window.
     - sign-off's ``ir`` of the partition
   * - R19
     - The project's drop solve read 1.1 mV less than sign-off's on VDD on the
       routed top of release 1.1, with VSS equal, so its figures could not
       stand in for sign-off's.
     - minor
     - Each source was a 2 um square on the bump point, which lies 0.25 um
       off its M9 strap's middle line, and on VDD it took in other nodes of
       the strap. The solve now feeds a square as wide as the strap on its
       middle line, as sign-off does, and every pin of that top reads
       sign-off's voltage to 0.007 mV on both rails. Every top ECO is judged
       by a whole drop check.
     - ``make ir-liberty`` against sign-off's ``ir`` on the routed top
       (runs/closure_power.rst)
   * - R20
     - The gate's delay was added to the worst insertion but not to the skew:
       if the gated macro pins are the latest sinks, the block's spread grows
       from 67.0 to about 92 ps, about 109 ps with a tap 30 ps off plan, and
       an RVT gate driving a lane FIFO's ``rclk`` directly (about 110 ps at
       SS) puts a far lane FIFO near 620 ps.
     - serious
     - Every new gate is an SLVT gate at five times drive (about 53 ps into a
       macro pin at SS). In the partition each read gate takes the place of
       its read pin's buffer beside the macro, fed from the same net of the
       register tree; at the top the two slice gates stand beside the cluster
       gate and the slice trees start below them, and the tap balance counts
       both gates in the cluster's leaf. Insertion and skew were read on the
       first placed tree against the plan (at most 560 ps, 45 ps within a
       level).
     - ``make check-clock-targets`` on the tree and routed builds, the trunk
       plan's routed comparison (tap error), sign-off's clock checks
   * - R21
     - Registering the read decision a cycle earlier, the fallback for a late
       read gate enable, gives 4 cycles from credit to ``out_valid``, which
       the interface and the locked testbench refuse, and puts the third of
       three simultaneous credits at cycle 6.
     - serious
     - No fallback: the read gate takes the cluster decode's read term
       ``|(port_has_word & (credit_available | credit_in))`` without the reset
       mask, a superset of ``read_enable`` whose sources already meet setup at
       the cluster gate, and the latency stays 3 cycles.
     - locked testbench ``+test=credit_stall``, ``make check-gate-enables``
   * - R22
     - The lane FIFO's read enable was taken as the end of the lane pointer
       loop; it is a shallow decode of registers.
     - minor
     - Its slack to the read gate is read from the partition's gate enable
       report at the tree stage and on the routed partition.
     - ``make check-gate-enables`` (partition report)
   * - R23
     - The saving was given as 8.5% of the top's power; it is 8.6% (21.95 of
       255.81 mW).
     - minor
     - Corrected; the measured saving is in ``runs/power_recovery.rst``.
     - ``runs/power_recovery.rst``
   * - R24
     - The power table left out the signal pins' 0.013 pJ a transition and the
       new gates' own power.
     - minor
     - Both are in the sign-off power report of each instance, which gives
       the macros' and the gates' power before and after.
     - sign-off's ``power/instances.tsv`` of both levels before and after
       (``runs/power_recovery.rst``)
   * - R25
     - A restart, drop or error counted in the last cycles before a partition
       gate closes waits in ``status_push`` until the gate opens again, because
       the push's round trip needs several ``ring_clk`` cycles of the core
       clock and the gate closed 4 cycles after its condition fell.
       ``RESTART_COUNT`` missed a lane's loss of lock until the lane relocked.
     - serious
     - A closing window holds the gate open with ``core_restart`` high for
       100 cycles, ten ``ring_clk`` cycles, which covers the last push.
     - ``+test=lane_reset`` (restart count as the gate closes),
       ``+test=credit_stall`` (drop count over short enable pulses)
   * - R26
     - A ``core_rst_n`` pulse of one cycle lets a read be granted in cycle
       a+3, since the requests were masked with ``core_reset_next`` alone,
       and ``out_data`` changes while ``out_valid`` is 0.
     - serious
     - The requests are masked with ``core_reset`` as well.
     - ``+test=core_reset`` (pulses of 1 to 4 cycles)
   * - R27
     - ``LOCK_STATUS`` bits 5 and 4 crossed through one synchronizer each, and
       on the step from ACQUIRE to LOCKED a read could return 11 or 00, a
       state the controller was never in.
     - minor
     - The pair travels in the status snapshot, and the partition's crossing
       entry is a qualified one with a reason for the pair.
     - sign-off ``crossings`` (RTL simulation cannot show the fault)
   * - R28
     - A valid alignment followed within one push round trip by a release
       whose lane numbers are not a permutation sent the invalid lane map and
       skew to ``LANE_MAP`` and ``SKEW``.
     - minor
     - ``status_push`` keeps the lane map and skew taken after each valid
       alignment and sends that copy.
     - not covered by a testbench run
   * - R29
     - The top's ring outputs left on the east edge, about 0.5 mm from the
       other ring pins, while the switch plans its ring from the southwest
       corner.
     - serious
     - ``ring_out_*`` follow ``ring_in_*`` up the west edge from the corner,
       with a fixed buffer for each bit at each end of the strip.
     - ``make check-ingress_packer`` (CI), sign-off ``route``
   * - R30
     - ``LOCK_STATUS`` bits 5 and 4 kept the state from before a core reset.
       ``status_push`` loads no snapshot while ``core_reset`` is high, and
       after a short reset the gate of a disabled port closed at cycle r+7,
       before the first new snapshot, so the copy kept the aligned state
       until the port was enabled again.
     - serious
     - The ring node holds its copy of the pair at 00 while a synchronized
       copy of ``core_reset`` is high, and the restart window after a core
       reset lasts 100 cycles, as a closing one does. Running the push
       handshake through the reset instead would leave it with no defined
       start, since only the reset clears the request.
     - ``+test=core_reset`` (reads during long resets), ``+test=skew_small``
       (closings around short pulses)
