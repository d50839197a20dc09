Protocol models
===============

Each port takes four lanes on their own clocks, with up to 100 words of
static skew and two words of wander between them. The deskew controller
has to pair the markers of one period on every lane, release the four
lanes together, keep them paired through wander and word slips, and give
up cleanly when it cannot. Most of what can go wrong here happens between
two clock edges or between two marker periods, which a testbench rarely
hits by chance. The deskew therefore has three models. A Python reference
model of the whole block predicts the output bus for the testbench. A Murphi
model of lane lock and alignment works at word level, with messages between
the lanes and the controller. A second Murphi model follows the controller's
read-pointer pipeline edge by edge, with the SRAM read stage and the flag
registers.

All three follow the specification's deskew rules. Where a model showed
that a rule fails, the model carries the corrected rule and keeps the
rule as first written as a switch, and a run in ``make model`` shows the
failing case.

Reference model
---------------

The model lives in ``model/`` and needs only the Python standard library.

=================  ==========================================================
file               contents
=================  ==========================================================
``common.py``      marker pattern, sizes and the ``Settings`` of the ring
                   registers
``lane.py``        lane input: hunt, lock, unlock, silent limit, lane FIFO
                   write side and overrun
``deskew.py``      read pointers, flag registers, acquisition, lock,
                   realignment and restart, one ``clk_core`` edge at a time
``partition.py``   crossbar, marker removal and the gearbox with its drops
``top.py``         partition gates, write calendar, output FIFO, credits and
                   the read scheduler
``stimulus.py``    lane streams with markers, slips, a timed driver and the
                   expected 1024-bit words
=================  ==========================================================

Time is counted in ``clk_core`` cycles. ``IngressPacker.step()`` is one cycle.
It takes ``credit_return`` as driven in that cycle and returns ``out_valid``,
``out_port`` and ``out_data`` as seen in that cycle. Lane words go in between
steps through ``rx()``, stamped with their arrival time, and become visible to
the core two cycles later. The read scheduler, the output FIFO and the write
calendar are exact to the cycle. A credit returned in cycle *c* puts a waiting
word on the bus in cycle *c* + 3, and each port granted ahead of it adds one
cycle. The lane side is only as exact as the synchronizer delay allows, so the
testbench should compare the words each port delivers, in order, rather than
the cycle they appear in.

A testbench script uses it like this::

    from model.common import Settings
    from model.top import IngressPacker
    from model.stimulus import Driver, lane_streams, payload_columns, match_runs

    packer = IngressPacker(Settings(marker_interval=1024))
    columns = payload_columns(0, 8, 1024)
    streams = {0: lane_streams(columns, 1024, lane_map=(2, 0, 3, 1))}
    driver = Driver(packer, streams, skew={(0, 1): 100})
    driver.run(9000, credits=lambda cycle: (1, 0, 0, 0))
    starts, lengths, unmatched = match_runs(driver.words(0), columns, 1024)

Here lane 1 trails by 100 words and the port delivers 815 words in one
run that starts at the first payload column of period 4, with no word out
of place. ``match_runs`` splits the output at restarts and realignments,
where the gearbox starts a new word.

The model has about 700 lines. Its 34 tests (``python3 -m pytest model
-q``, about 3 s) cover lock and unlock, the silent limit, overrun, skews
of 0 to 100 words with read bubbles, acquisition armed between markers,
missing markers, slips of one and two words, drift beyond the limit, the
miss limit, gearbox drops, the write slots, both credit latency bounds,
the credit maximum and a gate that closes with a word held.

It leaves out the register ring and the settings reload (settings are
constructor arguments), scan, the synchronizer delay of ``lane_lock`` and
port enable at the gates, the write pointer's behaviour through a lane
reset, and the cluster clock gate.

Lane alignment model
--------------------

``model/murphi/lane_alignment.m`` models one port at word level. The
transmitter sends one word to every lane per step, each lane takes it up
to ``LAG`` steps later, and a lane may lose or repeat a payload word,
have a marker corrupted, or fall silent and lose words until it returns.
Each lane input runs the lock rules and writes its FIFO. Lock changes and
overrun reach the controller as messages on an ordered channel per lane
(``LOCK_UP``, ``LOCK_DOWN``, ``OVERRUN_SET``, ``OVERRUN_CLEAR``), and the
controller treats a message that its state does not expect as an error.
The core reads one column per step, so it is faster than the lanes, and
runs restart, acquisition with its timeout, lock with the column counter,
early holds, late catch-up reads and the miss limit.

=========================  =======  ==========================================
constant                   value    reason
=========================  =======  ==========================================
``LANES``                  2        each lane is judged against the column
                                    counter, so two lanes already collide
``INTERVAL``               10       smallest that keeps two drift windows
                                    apart and meets the interval rule below
``LAG``                    2        skew and arrival wander between lanes
``DEPTH``                  7        lane FIFO, words
``TIMEOUT``                3        column reads after the first flag
``LOCK_COUNT``             1
``UNLOCK_COUNT``           2
``MISS_LIMIT``             2
``DRIFT_LIMIT``            2        as specified
``SLIPS``                  2        one-word slips in a run, at most one in a
                                    FIFO at a time
=========================  =======  ==========================================

It checks the following:

* every column passed on holds words of one index and one period, in
  order, with the marker removed, from the second period in which every
  marker was seen after a slip was read,
* every marker period passes exactly ``INTERVAL`` - 1 columns,
* an aligned port restarts only after a corrupted marker or a silent lane,
* no message arrives in a state that does not expect it,
* alignment can always be reached again.

It leaves out the SRAM read pipeline (a read takes its word at once), the
logical lane numbers and the lane map, the ring settings, slips of a
marker word, and all fault kinds at once. With every fault budget in one
run the search passed 133 million states in 400 s, so ``make model`` runs
slips, corrupted markers, silence, and one slip with one corrupted marker,
each on its own.

Pointer pipeline model
----------------------

``model/murphi/deskew_pipeline.m`` has one rule for each ``clk_core`` edge. An
address issued at edge *n* returns its word after *n*, the flag register takes
it at *n* + 1 and the decision at *n* + 2 acts on it. The state holds the read
pointers (as visible words not yet read), the flags with a bit for the blind
read that followed each, the acquisition read count, the column counter and the
read stage (lanes read, words, pass bit, count). The only stalls are those of
the plan. A read waits until every lane that is not held has a word, and held
lanes are not read. Each edge the source may send a word and each lane's
synchronized write pointer may advance by one, within ``SKEW`` words of static
skew and ``JITTER`` words of wander and synchronizer quantization between
lanes. Every start phase and every skew is explored.

=================  =======  ================================================
constant           value    reason
=================  =======  ================================================
``LANES``          3        one early, one late and one in between
``INTERVAL``       16       above the interval rule below
``SKEW``           1        static skew, words
``JITTER``         3        2 words of wander and 1 of synchronizer
``TIMEOUT``        5        largest lane offset plus 1 read
``DEPTH``          11       largest FIFO fill the model reaches
``PERIOD_BOUND``   3        markers the source may send before alignment
=================  =======  ================================================

It checks the following:

* R2, no lane holds more than ``DEPTH`` visible words,
* R3, the first column after release is payload column 1 on every lane,
* case 5, a timeout restarts and the next attempt aligns,
* data, every column passed on holds words of one index and period and
  never a marker,
* order, consecutive columns carry consecutive words,
* in lock, markers stay on the marker column whatever the wander,
* deadlock, alignment is reached before the source has sent
  ``PERIOD_BOUND`` markers and can be reached from every state.

It leaves out slips and realignment (the lane alignment model covers
them), the lane map, lane lock loss and overrun as restart causes, and the
fourth lane. The largest lane offset counts from the earliest lane, so a
delay common to all lanes is not explored.

Running the models
------------------

``make -f model/model.mk model`` (or ``make model``) builds and runs
every configuration below with 4 threads and fails if any run differs
from its expected verdict or takes more than 300 s. A run that should
pass must report no error over a non-empty state space. The whole set
takes 6 to 8 minutes. For runs that stop on an error the state count is
what was explored up to the error, and it varies a little from run to run
with the thread schedule.

=========================  =============================  ===============================  ==========  ======
run                        setting                        verdict                          states      time
=========================  =============================  ===============================  ==========  ======
``alignment_slips``        2 slips                        no error                         2,165,748   24 s
``alignment_markers``      2 corrupted markers            no error                         337,916     3 s
``alignment_mixed``        1 slip, 1 corrupted marker     no error                         1,496,780   18 s
``alignment_silence``      1 silent lane                  no error                         16,925,912  192 s
``alignment_lane_rule``    lane lock without window       alignment lost, no lane fault    1,036,108   3 s
``alignment_miss_rule``    miss on the marker column      alignment lost, no lane fault    2,216,946   6 s
``pipeline``               as specified                   no error                         1,104,114   67 s
``pipeline_occupancy``     ``DEPTH`` 10                   FIFO overrun                     120,970     1 s
``pipeline_hold``          hold where the pointer is      first column not column 1        42,045      1 s
``pipeline_backlog``       timeout keeps the backlog      FIFO overrun                     249,976     4 s
``pipeline_timeout``       ``TIMEOUT`` 4                  too many marker periods          2,750,807   48 s
``pipeline_interval``      ``INTERVAL`` 12                too many marker periods          2,329,780   36 s
``pipeline_pairing``       ``INTERVAL`` 8                 markers of different periods     1,001,445   14 s
=========================  =============================  ===============================  ==========  ======

The verifiers need the Debian package ``rumur``. The generated C is
compiled with ``-O2 -mcx16``.

Findings
--------

Every counterexample is written out as a case in ``tests/cases/``, in
words and numbers that the testbench's ``model_cases`` run can replay at
full size.

==  =====================================  ==================================  ===========================================
id  failing case                           case file                           rule that fixes it
==  =====================================  ==================================  ===========================================
F1  After a one-word slip the lane finds   ``murphi_lane_slip_unlock.txt``     In lock, a marker within ``DRIFT_LIMIT``
    its marker one word off in every                                           valid words of the expected place is a hit
    period and drops lock after                                                and becomes the new reference. Only a window
    ``UNLOCK_COUNT`` periods, so two                                           with no marker is a miss.
    words of wander cost the port its
    alignment.
F2  A realigned lane has no marker in      ``murphi_realign_miss.txt``         The hit or miss of a period is decided
    the marker column and counts as a                                          ``DRIFT_LIMIT`` columns after the marker
    miss. Slips in ``MISS_LIMIT``                                              column, and a lane whose marker was seen
    periods in a row restart the port.                                         within the window counts as present.
F3  The acquisition timeout must be at     ``murphi_timeout_margin.txt``       State the bound. Legal skew plus wander plus
    least the largest lane offset plus                                         one word of synchronizer must stay below the
    one read. 104 = 100 + 2 + 1 + 1                                            timeout. A timeout of 108 gives four words
    leaves no margin, and one word more                                        of margin at a fill of about 117 of 128.
    makes the port time out at every
    period and never align.
F4  With a marker interval below about     ``murphi_interval_restarts.txt``    The interval must be at least the timeout
    the timeout plus the skew, the         ``murphi_interval_pairing.txt``     plus the largest lane offset plus 4 words:
    restart after a timeout lands                                              211 for 100 words of skew. The register's
    between the next markers again and                                         range of 16 to 65535 needs a lower bound
    the port never aligns. Shorter                                             such as 256, or the rule stated as a limit
    still, markers of different periods                                        on skew.
    are paired and nothing detects it.
F5  The largest lane FIFO fill is the      ``murphi_fifo_occupancy.txt``       No change. About 113 of 128 words at full
    timeout plus 3 words of wander and                                         size, against 108 in the plan.
    3 of pipeline, plus the words in
    the synchronizer.
F6  A hold at the pointer's place loses    ``murphi_hold_address.txt``         The specified rule (flag address + 1)
    payload column 1, and a timeout that   ``murphi_timeout_backlog.txt``      and the specified restart on timeout. Both
    keeps its backlog overruns the FIFO.                                       models pass with them.
==  =====================================  ==================================  ===========================================

The reference model found two more faults in the top.

* A partition whose gate closes while ``pack_valid`` is high keeps
  ``pack_valid`` and ``pack_data`` on its outputs, and the write calendar
  writes that word again in every slot once the port's FIFO has room. The
  model clears the gearbox, entries and output register, while
  ``core_restart`` is high, so no word survives a closed gate.
* A lane behind a closed gate fills its FIFO and raises overrun, which
  the core sees when the gate opens. The model holds the controller in
  restart while overrun is high and sets the overrun error bit only for
  an overrun seen outside a restart.

One limit is inherent rather than a fault. When a lane slips and its next
marker is also lost, the deskew cannot see the slip until the marker
after, so two periods are damaged instead of one. The specification's
promise that every period without a realignment is exact holds for one
fault per period.

Decisions
---------

These rules were left open and the models had to fix them. The RTL and
the testbench should follow them, or the models change with them.

=========================================  ===================================================
question                                   decision in the models
=========================================  ===================================================
what ``LOCK_COUNT`` counts                 markers in place after the first candidate, so a
                                           lane locks on marker ``LOCK_COUNT`` + 1
a marker off the expected place in hunt    starts a new candidate
silence while hunting                      no effect, since the silent limit only drops lock
what a flag holds                          the address it was read from and the column count
                                           of its read
what the timeout counts                    column reads issued while any flag is registered.
                                           The timeout is taken at a decision where the count
                                           has reached the limit and not every flag is set.
the release edge                           every pointer goes to its flag address + 1 and the
                                           same edge reads payload column 1
an early lane                              held with its pointer at flag address + 1 until the
                                           read of column 1. Its slot in the columns between
                                           carries the word its SRAM holds.
a late lane                                gets one catch-up read alone per column it is late.
                                           Those reads are dropped and not counted, which is
                                           the same as holding the other lanes.
a read with every lane held                still counts, so each period passes exactly
                                           ``INTERVAL`` - 1 columns
room in the output FIFO                    from the registered count, before this cycle's
                                           grant
a credit at the maximum                    ignored when count + credit - grant would pass 31
restart and the gearbox                    every restart clears the partial word, the entries
                                           and the output register, after a move in that cycle
                                           completes
=========================================  ===================================================
