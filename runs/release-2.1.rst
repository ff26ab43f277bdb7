Clock tree to the plan, and what it costs (Release 2.1)
=====================================================

Runs: the flow of commit 274c6de (Release 2.0's flow) rebuilt with ``make
final`` in an empty build folder on a clean clone (the baseline), and the
flow of commit e3c621a and later, from the same placed database, to
global and detailed route in the working checkout, all at eight threads.
The placed databases of the two are the same, since no input of synthesis,
floorplan or placement changed. Figures at SS unless named. Clock figures
are the project's clock report (late rise arrivals at the ``core_clk``
register clock pins, derates removed, one corner a session), and cells and
hold buffers are the project's cell growth report, both run on the database
named.

Baseline
--------

The clone of commit 274c6de was built from an empty build folder at eight
threads, stopped once after its route stage for another run and resumed, and
measured on its final database (``6_final.odb`` with ``6_final.spef``). Its
figures equal Release 2.0's: 52,875 cells, 118.1 ps of skew at SS. Power is
signoff's power check alone (``signoff run --only power``), on the bench
workload at TT.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (final database)
     - Release 2.0's flow
   * - registers at SS, FF
     - 329.5 to 447.6 ps (118.1 ps of skew), 192.6 to 261.6 ps (69.0 ps)
   * - banks ahead of their write registers, SS and FF
     - -44.7 to 30.9 ps, -30.6 to 14.3 ps
   * - standard cells: synthesis, kept, added
     - 42,491, 36,978, 15,897 (52,875 in all)
   * - hold buffers: bank pins, input ports, scan links, register to
       register, other
     - 4,533: 2,211, 1,750, 509, 63, 0
   * - clock cells: root buffers, tree buffers, dummy loads, delay
       buffers, bank buffers, gates, gate copies, leaf copies
     - 2, 2,037, 907, 61, 8, 197, 240, 2 (all tree buffers LVT, 8 gates
       SLVT)
   * - power on the bench workload at TT: clock network, registers,
       logic, banks
     - 70.95 mW: 14.94, 10.22, 3.54, 42.25 mW
   * - of it internal, switching, leakage
     - 36.60, 9.22, 1.13 mW
   * - SLVT share
     - 5.5% (2,882 of 52,875)

The banks' power is the abstract model's and is an estimate.

At its route stage the same flow had 4,142 hold buffers, the ECO rounds
adding the rest. They fall in three groups. 2,077 sat on the banks' write
data, all on ``wd_in``. 562 of those came from placement, which repaired
hold against ideal clocks, and the rest from the tree: banks 0 to 3 led the
registers that write them, the snapshot write register, by only 28 to 37 ps
and banks 4 to 7 trailed them by 35 to 47 ps, so each of the 512 data bits
needed up to 60 ps of path at FF. 1,652 sat on input ports, mostly the
report targets (1,007) and the rename snapshot map (317), and 405 on scan
links between registers of different clock gate groups.

Tree
----

The new tree (plan, section Clock tree) is built from SLVT buffers, its
delay buffers are taken out in passes after it is built, and the banks that
lead their write registers by less than 50 ps share one feed buffer moved
up the tree. The tree step printed::

    clock tree: pass 1, 14 of 57 delay buffers taken out, target 336.8 ps, registers 301.0 to 390.0 ps
    clock tree: pass 2, 3 of 43 delay buffers taken out, target 337.7 ps, registers 301.6 to 369.6 ps
    clock tree: pass 3, 1 of 40 delay buffers taken out, target 337.7 ps, registers 301.6 to 369.6 ps
    clock tree: pass 4, 0 of 39 delay buffers taken out, target 337.7 ps, registers 301.6 to 369.6 ps
    clock tree: bank_clock_buffer_4 on bank_clock_feed, 55.8 ps ahead of its 64 write registers

Banks 0 to 3 stayed on their own branches, 56.6 to 58.4 ps ahead of their
write registers, and banks 4 to 7 went onto the feed. The first version of
the feed rule measured the lead against the registers' mean, as the trials
of Release 2.0 had. The review of the plan (finding C1 in "Pheasant-BRU
design review") showed that the banks' write data come from the snapshot
write register, which arrives early, so the rule and the clock report now
measure against the registers that drive ``wd_in``.

Global route passed with no overflow (usage 45.24%, against 46.04% for
Release 2.0's flow) and with setup +0.1 ps at SS and hold +5.0 ps at FF on
estimated wires::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold at loads: u_dep_matrix.g_column[48].column[27]$_DFF_P_/SI 1.5 ps hold, 1058.9 ps setup, hold_load_54435
    hold at loads: u_dep_matrix.g_column[1].column[64]$_DFF_P_/SI 2.1 ps hold, 1054.5 ps setup, hold_load_54436
    hold at loads: 2 buffers inserted, 0 endpoints under 5 ps without setup slack to spare

The resizer left those two scan inputs under the 5 ps margin after undoing
its own buffers (runs/clock-tree.rst, section SLVT clock buffers). The new
step put a BUFx2 beside each load, and the second pass found nothing left.
Its first three runs stopped on errors of the step itself: the time unit,
read as 0.99999999600 ps, failed an exact comparison, the instance lookup
by the timer's name returned nothing for names with brackets, and reading a
path end after the next timing query crashed the tool (signal 11 in
``Properties::getProperty``), since the timer frees path ends then.

Detailed route ended with 0 violations in nine steps (route step 8: 0
violations). The routed database was extracted in a session of its own, as
an ECO round does, and reported before any ECO:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - Release 2.0's flow, route stage
     - new tree, route stage
     - plan's target
   * - setup worst, TNS at SS (extracted)
     - -82.2 ps, -764 ps
     - -79.7 ps, -650 ps
     - met after the ECO
   * - hold worst at FF (extracted)
     - -4.1 ps
     - -1.1 ps
     - met after the ECO
   * - registers at SS
     - 328.8 to 445.8 ps, 117.0 ps of skew
     - 292.6 to 362.9 ps, 70.3 ps of skew
     - at most 400 ps, 80 ps of skew
   * - registers at FF
     - 192.0 to 264.3 ps, 72.3 ps of skew
     - 181.4 to 228.1 ps, 46.7 ps of skew
     - 
   * - banks ahead of their write registers
     - -45.3 to 31.3 ps at SS, -31.0 to 14.9 ps at FF
     - 53.4 to 88.3 ps at SS, 28.2 to 58.5 ps at FF
     - 50 to 100 ps at SS
   * - hold buffers
     - 4,142
     - 3,092
     - at most half of Release 2.0's
   * - hold buffers on bank pins, input ports, scan links, register to register
     - 2,077, 1,652, 405, 8
     - 561, 2,251, 239, 41
     - 
   * - standard cells
     - 52,365
     - 51,258
     - fewer than Release 2.0
   * - SLVT share
     - 5.0%
     - 9.8%
     - at most 28%

Both ends of the route stage miss setup by about 80 ps at the queue clear
gates' enables, which the ECO rounds and the clock gate stage repaired in
Release 2.0. The tree meets the plan's insertion, skew and bank targets on
the routed and extracted wires before any ECO. The ECO rounds, the clock
gate stage, the slew stage, the third round, the final stage and signoff
were not run on the new tree in this run.

Input ports
~~~~~~~~~~~

The hold buffers fell by 1,050, but those on input ports rose from 1,652 to
2,251, most on ``rn_snap_map`` (983, against 317). In Release 2.0's tree
the snapshot write register was about 25 ps early and needed less path for
hold at its inputs. It is now near the mean. A register at the reference
needs about 30 ps of path at FF from an input with a minimum delay of 0::

    205.83   reference register's clock, early
    221.73   capturing register's clock, late
      8.00   clock uncertainty
      6.22   library hold time
    235.95   data required time

The port and its input buffer give 17 ps, so two BUFx2 of 12 to 15 ps each
follow on every such bit. About 21 ps of the 30 ps is the 5% variation on
the two clock paths of about 210 ps each, and CRPR credits nothing on a path
from an input delay.

Registers that capture input ports, early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trial (runs/input-capture-trial.diff, against the flow of commit
e3c621a) took the clock gates whose registers mostly capture input
ports, whose input paths and enables keep more than 100 ps of setup slack,
and that write no bank, one stage higher in the tree at a time until their
registers were 30 ps ahead of the registers' mean. The eight report link
gates qualified. With the snapshot write register's gate among them, the
banks that it writes had to lead it by 50 ps, and the feed climbed to the
root and failed. At global route:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure at global route
     - new tree
     - and the report links early
   * - registers at SS (placement estimate)
     - 287.4 to 352.3 ps, 64.8 ps of skew
     - 254.1 to 387.0 ps, 132.9 ps of skew
   * - banks ahead of their write registers
     - 52.1 to 60.3 ps
     - 54.7 to 138.9 ps
   * - hold buffers
     - 3,092
     - 2,807
   * - on input ports, scan links, register to register
     - 2,251, 239, 41
     - 1,569, 580, 97
   * - setup worst at SS, hold worst at FF
     - +0.1, +5.0 ps
     - +0.5, +5.0 ps

The input ports lost 682 buffers, but scan links from the early registers to
their neighbours in the chains gained 341 and register-to-register paths
56. The gates hung on higher branches slowed the registers around them, so
the latest register rose to 387 ps and the skew doubled, and the banks'
feed overshot to 139 ps. The trial breaks the skew target for 285 fewer
buffers and was not taken.

Input buffers in RVT
~~~~~~~~~~~~~~~~~~~~

The port buffers that the flow puts on every input are LVT BUFx2, which give
about 10 ps at FF of the 30 ps that hold asks for. The tree step now swaps
each one whose output keeps more than 100 ps of setup slack to RVT before
hold is repaired::

    clock tree: 1072 input buffers to RVT

The first run stopped in the repair (``[ERROR EST-0104] inconsistent
parasitics state``), since the swap left the wire estimate stale, and the
step now estimates again after it. At global route, against the new tree:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure at global route
     - new tree
     - and RVT input buffers
   * - hold buffers
     - 3,092
     - 2,761
   * - on input ports, scan links, register to register, bank pins
     - 2,251, 239, 41, 561
     - 1,956, 203, 41, 561
   * - setup worst at SS, TNS
     - +0.1 ps, 0
     - -13.0 ps, -46.9 ps
   * - hold worst at FF
     - +5.0 ps
     - +5.0 ps
   * - usage, overflow
     - 45.24%, 0
     - 45.21%, 0
   * - standard cells
     - 51,258
     - 50,928

The setup miss is on the kill mask's path into queue 9's clear gate, the
path that the ECO and the clock gate stage repair in both flows (+2.5 ps
there on placement estimates), not on an input. The change is in the flow
from commit 30aafdd on, and it has not been routed.

Banks fed per branch, and placement's hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second review of the plan (finding D2) showed that a 50 ps lead at SS is
only about 29 ps at FF, while the banks' hold time is 50 ps at every
corner. The feed's target was raised to 65 ps at SS. With one feed for all
short banks, it climbed from their lowest common branch near the root and
overshot to 106 to 147 ps in an earlier trial, so each branch that short
banks hang on now gets a feed of its own::

    clock tree: bank_clock_buffer_0 on bank_clock_feed_0, 71.1 ps ahead of its 64 write registers
    clock tree: bank_clock_buffer_1 on bank_clock_feed_1, 95.9 ps ahead of its 64 write registers
    clock tree: bank_clock_buffer_7 on bank_clock_feed_3, 68.7 ps ahead of its 64 write registers

The 561 hold buffers on the bank pins stayed at 561 at global route. They
were the placement repair's: before the tree every clock is ideal, so
``repair_timing`` after placement buffered every write data bit against the
bank's hold time as if bank and registers shared one edge. Placement now
takes its hold buffers out again, moving their loads back onto their input
nets, and hold is repaired after the tree against the real arrivals::

    place repair: 562 hold buffers taken out

The first try used ``remove_buffers`` with the list of hold buffers, and it
removed every buffer of the design (the placed netlist fell from 45,443 to
36,978 cells), so the step takes them out one by one in the database. Runs
of the flow of commit 3c5236d in a scratch clone, whose tree step differed
only in a comment, at global route:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure at global route
     - RVT input buffers
     - and feeds per branch
     - and placement's hold buffers out
   * - hold buffers
     - 2,761
     - 2,747
     - 2,238
   * - on input ports, scan links, register to register, bank pins
     - 1,956, 203, 41, 561
     - 1,910, 235, 41, 561
     - 1,975, 222, 41, 0
   * - banks ahead of their write registers, SS and FF
     - 
     - 64.6 to 92.9 ps, 35.5 to 56.9 ps
     - the same
   * - registers at SS (placement estimate)
     - 
     - 287.4 to 353.1 ps, 65.7 ps of skew
     - the same
   * - setup worst at SS, hold worst at FF
     - -13.0 ps, +5.0 ps
     - +0.1 ps, +5.0 ps
     - +0.2 ps, +5.0 ps
   * - usage, overflow
     - 45.21%, 0
     - 45.19%, 0
     - 45.05%, 0
   * - standard cells
     - 50,928
     - 50,914
     - 50,404

Detailed route of commit 3c5236d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The working checkout then ran ``make route`` on the flow of commit 3c5236d
from synthesis's result, with the same global route summary as the scratch
run. Detailed route ended with 0 violations in twelve steps (22,079, 2,478,
108, 3, ... 1, 0). Extracted in a session of its own and reported before any
ECO:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (route stage, extracted)
     - Release 2.0's flow
     - commit e3c621a
     - commit 3c5236d
   * - setup worst, TNS at SS
     - -82.2 ps, -764 ps
     - -79.7 ps, -650 ps
     - -81.2 ps, -651 ps
   * - hold worst at FF
     - -4.1 ps
     - -1.1 ps
     - +0.1 ps
   * - registers at SS
     - 328.8 to 445.8 ps, 117.0 ps
     - 292.6 to 362.9 ps, 70.3 ps
     - 290.5 to 361.3 ps, 70.8 ps
   * - registers at FF
     - 192.0 to 264.3 ps, 72.3 ps
     - 181.4 to 228.1 ps, 46.7 ps
     - 180.5 to 232.9 ps, 52.4 ps
   * - banks ahead of their write registers, SS
     - -45.3 to 31.3 ps
     - 53.4 to 88.3 ps
     - 82.2 to 123.0 ps
   * - banks ahead of their write registers, FF
     - -31.0 to 14.9 ps
     - 28.2 to 58.5 ps
     - 47.9 to 78.7 ps
   * - hold buffers (bank pins, inputs, scan links, register to register)
     - 4,142 (2,077, 1,652, 405, 8)
     - 3,092 (561, 2,251, 239, 41)
     - 2,238 (0, 1,975, 222, 41)
   * - standard cells, SLVT among them
     - 52,365, 5.0%
     - 51,258, 9.8%
     - 50,404, 10.0%

On the routed wires the banks on feeds lead by 15 to 27 ps more than the
tree step estimated (95.9 to 97.6 ps after the tree for banks 1, 3, 5 and 6),
so five of the eight banks are over the plan's 100 ps upper end, by up to
23 ps. The feed moves a whole stage, about 30 ps, at a time, and the stage
below reads under 65 ps. Both the write's setup (over 900 ps) and the hold
on the read path are far from a limit there, but the target is missed on
this database.

ECO round 1 of commit 3c5236d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/eco_round.sh 1`` ran on that route outside ``make``. Its
repair on the extracted wires took setup from -81.2 to +10.3 ps and hold
from +0.1 to +8.0 ps (the round's 8 ps margin) with 226 hold buffers, and
the step beside the loads found nothing left::

    [INFO RSZ-0032] Inserted 226 hold buffers.
    hold at loads: 0 buffers inserted, 0 endpoints under 8 ps without setup slack to spare

The router stopped twice on a pin without an access point (DRT-1231, at
scan-enable pins of a queue port register and of a matrix register), and
the round cleared those cells' nets and routed in its third attempt. The
routed result was not extracted, and round 2 and the later stages were not
run. With these 226 the hold buffers stand at about 2,464, above half of
Release 2.0's 4,533.

Empty-folder build of commit 5b6dac6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran on a clean clone of commit 5b6dac6 (the flow of
3c5236d) in an empty build folder at eight threads. It stopped in the first
ECO round, 2 h 4 min in. Stage ends, from the start:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - minutes
     - end
   * - setup, synthesis, floorplan
     - 2
     - 0:02
   * - placement
     - 5
     - 0:07
   * - clock tree
     - 5
     - 0:12
   * - global route
     - 3
     - 0:15
   * - detailed route
     - 27
     - 0:42
   * - first ECO round: extraction and repair, then four route attempts
     - 82
     - 2:04, stopped

Up to global route the stages gave the figures of the scratch run above
(setup +0.2 ps, hold +5.0 ps, 50,404 cells, 2,238 hold buffers, none on
bank pins). The detailed route did not repeat the route of commit 3c5236d:
its first pass left 22,283 violations where that one left 22,079, and its
twelve passes ended with two, where that one ended with none. The route
stage's step list does not stop on violations that it leaves, and the stage
passed::

    route step 11: 2 violations after 20 s (7 -5 8 64 64 80 0.95 0 0)
    route steps: 12 run, 2 violations

Both are M2 spacing violations of one net, ``_32994_``, 13 nm from the
notch's obstruction at x = 100.116 um (y = 112.2 and 133.6 um). Its global
route runs on M3 for 24 um in the column of global-route cells from 99.75
to 100.32 um, which the notch's edge cuts: the rows end at 99.036 um, and
the column's few M3 tracks west of the edge lie next to the obstruction.

Extracted in the ECO round, before its repair, the route read setup
-74.8 ps (TNS -587 ps) at SS, hold -0.04 ps at FF and up to 424.0 ps of
slew. The project's clock report on the same wires:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (route stage, extracted)
     - SS
     - FF
   * - registers
     - 290.1 to 360.9 ps, 70.8 ps
     - 180.0 to 234.2 ps, 54.2 ps
   * - banks ahead of their write registers
     - 82.4 to 122.9 ps
     - 48.7 to 78.6 ps
   * - banks ahead of the registers' mean
     - 86.5 to 126.0 ps
     - 53.7 to 79.9 ps

The ECO round's repair gave 353 cells. Its router stopped three times on a
pin without an access point (DRT-1231), each a scan-enable pin of a
register beside the repair's cells. The first attempt named two pins, but
the round cleared only the first named, so the second attempt stopped at
the other. The fourth attempt routed every changed net and ended its passes
with the route stage's two violations at the notch, and the round stopped
there. Since commit 6ec77c6 an attempt clears every pin that the one before
named, and the nets at and around each violation that it left, and a round
has six attempts (``flow/scripts/eco_attempts.sh``).

The same build folder then ran ``make signoff`` on commit 6ec77c6, whose
stages up to the route had the same inputs and were up to date. The ECO
round's extraction and repair gave the same result as before: setup from
-74.8 to +12.4 ps and hold from -0.04 to +8.0 ps before legalisation, with
278 hold buffers among the 353 cells; the step beside the loads found
nothing. Its route attempts:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - attempt
     - minutes
     - end
   * - 1
     - 16
     - DRT-1231 at two scan-enable pins, both cleared for the next (533
       more nets)
   * - 2
     - 19
     - DRT-1231 at a third, ``u_checkpoint.write_map[8]`` (800 nets)
   * - 3
     - 34
     - every pass run, 12 violations after the seventh and 2 after the
       twelfth: the two M2 spacing violations at the notch, their nets and
       the nets around them cleared for the next (1,023 nets)
   * - 4
     - 32
     - the same two violations, at the same places

The build was stopped there, 1 h 41 min after it was resumed. Clearing the
wires does not help, since the net's guide keeps it in the column that the
notch cuts.

Guides clear of the notch's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/notch_guides.tcl``, run before the route stage's router and
before each ECO route, moves the guides of every net without a port that a
vertical guide takes through the column of global-route cells cut by the
notch's west edge one column west, and joins them to the net's other guides.
On the ECO round's repaired database it moves 23 guides of 4 nets. A first
version moved only the vertical guides, and the router stopped reading the
guides (DRT-0229), since the single-cell guides that join the layers stayed
in the column.

The route of the fifth attempt was run by hand on that database, with the
three cells and the violations that the earlier attempts had named, and the
guides moved. It routed in 33 minutes, with no pin short of an access point
and no violation left::

    notch guides: 23 guides of 4 nets moved one cell off the notch's west edge
    route step 7: 8 violations after 7 s (7 -4 8 32 32 80 0.95 0 0)
    route step 8: 0 violations after 190 s (7 -6 8 32 32 80 0.95 0 0)
    route steps: 9 run, 0 violations
    eco route done

Its result was not extracted, and the second round and the later stages
were not run.

The same build folder then ran ``make route`` on commit 27b1a48: the tree
step with the delay buffers, global route, and the route stage with the
guides moved (10 guides of 2 nets). Global route gave setup -12.5 ps and
hold +5.0 ps, as in the trial. The route stage took 39 minutes and ended
its twelve passes (22,124, 2,420, 134, 8, 2, ... 1) with one violation::

    violation type: Metal Spacing
            srcs: net:rn_restore_target[8]
            bbox = (100.1030, 96.1920) - (100.1160, 96.2100) on Layer M2

It is again M2 spacing to the notch's obstruction, 13 nm, but on the net of
a rename port whose pin lies on the notch's west edge, which the guide step
leaves alone. This route was not extracted and no ECO round was run on it.

The violation's net ended an M2 wire at 100.089 um in a via up to M3, on
the last M3 track before the notch (the tracks lie at 9 nm plus multiples of
36 nm, so the last one is 27 nm from the edge at 100.116 um). The via's M2
end reached 100.103 um. Any via on that track leaves its M2 end that close,
whatever the net, so moving guides cannot keep every net off it. Since
commit 78d557d the route stage puts an M3 obstruction over that track,
from 100.080 to 100.116 um, along the notch's whole west edge
(``notch_keep_out`` in ``flow/scripts/notch_guides.tcl``). The next track,
at 100.053 um, keeps 18 nm of M3 spacing to the new obstruction, the M3
rule, and its vias' M2 ends stay 49 nm from the notch. The ECO rounds read
the obstruction with the routed database. The rename ports on the edge keep
a track: their M4 pins reach 96 nm into the die, over both tracks. Run on
the global route of this build, the step printed::

    notch keep-out: M3 track at 100.089 um blocked from 100.080 to 100.116 um, 92.340 to 153.900 um high

Feed nets named like their buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step names each bank feed's buffer and its output net alike,
``bank_clock_feed_N``. The extractor's SPEF then gives the coupling nodes
of other nets on a feed net the buffer's index in its name map, and the
timer drops them as pins of the buffer that do not exist: 509 nodes, with a
warning each (STA-1652), in the route stage's SPEF. With the four feed nets
renamed in the database and in the SPEF's own entries, 178 of those
coupling nodes are still dropped, since the extractor wrote them with the
buffer's index. The banks' arrivals moved by at most 1.8 ps at SS, so the
figures above stand, but every reader of such a SPEF loses those coupling
capacitances. Whether sign-off's own extraction of the layout has the same
entries was not checked, since sign-off was not run on it. The feed's net needs a name of its own
in the tree step, which changes the tree stage and so needs a new build.

Delay buffers ahead of the bank feeds (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The feeds of banks 1 and 3 and of banks 4 to 6 stop one whole stage over
the 65 ps target. A trial puts a BUFx2_ASAP7_75t_SL ahead of a feed, beside the branch's driver, while
its banks lead by more than 73 ps in the tree step's estimate (the plan's
100 ps less the 27 ps by which the routed wires read more on commit
3c5236d), and keeps it
only while the least of them stays at 65 ps. A buffer after the feed, in
front of the banks, drove their long wire and took more than the stage
back, so every one was undone. Ahead of the feed, each buffer moves its
banks by 16 to 17 ps::

    clock tree: bank_clock_feed_1, a delay buffer would take its banks from 78.6 80.0 to 62.9 64.3 ps, not kept
    clock tree: bank_clock_feed_2, a delay buffer would take its banks from 72.9 80.1 76.9 to 57.3 64.5 61.2 ps, not kept

It ran from the release build's placement in a scratch clone, through the
tree and global route:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - flow of commit 5b6dac6
     - with the delay buffers
   * - banks ahead of their write registers, tree step's estimate at SS
     - 68.7 to 97.6 ps
     - 69.2 to 80.1 ps (one buffer on each of two feeds)
   * - setup worst at SS, TNS, global route
     - +0.2 ps, 0
     - -12.5 ps, -45.5 ps
   * - hold worst at FF, global route
     - +5.0 ps
     - +5.0 ps
   * - hold buffers of the tree step's repair
     - 2,072
     - 2,097
   * - standard cells at global route
     - 50,404
     - 50,383

Both worst setup paths lead into queue 9's clear gate, far from the banks,
so the 12.7 ps lost there comes from the repair's different choices, not
from the bank clocks. The trial was not routed, since the detailed router
needs more memory than the release build left free. On the release build's
route, extracted, the banks read 11.3 to 27.0 ps more than the estimate
(banks 1 and 3, on the feed near the root, the most). Bank by bank, the
trial's banks would read about 82 to 106 ps there, banks 1 and 3 still over
the 100 ps end. The step is in the flow since the commit that added this
section, with each feed's net named apart from its buffer (above); run
again to global route that way, it gave the same figures. It has not been
routed.

Release build of commit 78d557d
-------------------------------

Run: ``make signoff`` on a clean clone of commit 78d557d in an empty build
folder, at eight threads. It ended after 3 h 48 min (228.2 minutes) with
SIGNOFF PASS, and the project's own checks and the views passed::

    SIGNOFF PASS pheasant_bru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its routed database is Release 2.1's. Stage ends, from the stage stamps:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - stage
     - minutes
     - result
   * - setup, synthesis, floorplan
     - 2.6
     -
   * - placement
     - 5.1
     -
   * - clock tree
     - 5.8
     - one delay buffer ahead of each of two bank feeds, as in the trial
   * - global route
     - 4.3
     - setup -12.5 ps (TNS -45.5 ps), hold +5.0 ps, no overflow, as on
       commit 27b1a48
   * - detailed route
     - 30.3
     - passes of 22,173, 2,461, 178, then 0 violations
   * - two ECO rounds
     - 101.8
     - see below
   * - clock gate stage
     - 2.4
     - 7 queue clear gates to SLVT
   * - slew stage
     - 24.5
     - see below
   * - third ECO round
     - 21.8
     - 1 buffer
   * - fill, final report and GDS
     - 2.7
     - setup +7.3 ps at SS, hold +5.2 ps at FF
   * - signoff run
     - 17.3
     - SIGNOFF PASS
   * - own checks and views
     - 9.7
     - passed

Route stage
~~~~~~~~~~~

The route stage moved 10 guides of 2 nets and blocked the last M3 track
before the notch. It ended with no violation after four passes, where the
same global route had ended twelve passes with one on commit 27b1a48.
Extracted in the first ECO round, it read setup -79.6 ps (TNS -864.9 ps)
at SS, hold -2.7 ps at FF and up to 424.6 ps of slew. The clock report on
the same wires (``make report-clocks`` on ``5_2_route_drt.odb`` with the
round's SPEF):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (route stage, extracted)
     - SS
     - FF
   * - registers
     - 294.0 to 363.2 ps (69.2 ps)
     - 182.8 to 233.7 ps (50.9 ps)
   * - banks ahead of their writers' mean
     - 70.1 to 83.0 ps
     - 39.4 to 51.2 ps

With the delay buffers ahead of the feeds, no bank leads by more than
83 ps, where five had led by 105 to 123 ps on the build of commit 5b6dac6.
Banks 1 and 3 read 82.9 and 83.0 ps, under the 106 ps that the estimate
and the routed offset of commit 3c5236d had projected.

ECO rounds
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - first round
     - second round
   * - extracted input: setup at SS, hold at FF
     - -79.6 ps, -2.7 ps
     - -53.6 ps (TNS -351.9 ps), +5.2 ps
   * - repair
     - 376 cells added, 643 new, resized or moved; 10,592 nets to route
       again
     - 5 cells added, 14 new, resized or moved; 469 nets
   * - after repair, before legalisation
     - +10.3 ps, +8.0 ps
     - +5.1 ps, +5.2 ps
   * - route attempts
     - one: 19,398, 2,042, 43, 12, 11, 11, 11, 11, 0 violations
     - three: the first two stopped on DRT-1231, the third routed 1,170
       nets (4,143, 374, 19, 3, ..., 0)
   * - minutes
     - 35
     - 67 (18, 20 and 26 a route attempt)

The first round lost 64 ps of setup between its repair and the second
round's extraction of its route. The second round repaired it, and the
clock gate stage then read -17.9 ps on its own extraction, in the clear
gates of queues 0 to 4, 8 and 9, and +9.8 ps after swapping those seven to
SLVT.

The two DRT-1231 stops named the scan enable pins of
``u_queue_ports.g_queue[6].kill_mask_copy[77]`` and
``u_dep_matrix.g_column[71].column[67]``, both SDFHx1 registers in mirrored
rows. In the round's repaired database every net of both cells still had its
wires, so neither net was to be routed, and neither cell was among the
changed cells' neighbours, whose nets the repair clears. The stop came in
the first full pass after the incremental one, some 18 minutes into the
attempt, like the stop reported to the router's project as "DRT: [ERROR
DRT-1231] Pin _22197_/B does not have access point". Clearing
the nets of the cells within 3 um of the named cell got past it each time.
Its cause was not found, and each stop cost one attempt.

Slew stage and third round
~~~~~~~~~~~~~~~~~~~~~~~~~~

On its extraction of the clock gate stage's result the slew stage found
23 signal nets over 290 ps (the worst pin 322.2 ps, at the scan output
buffer of chain 13) and two register clock leaves over 62 ps at SS (66.7
and 67.7 ps, matrix columns 40 and 5). It added 20 BUFx6f (15 beside SDFHx1
or NAND2x1 drivers, 5 at far loads), resized 3 scan port buffers to BUFx6f
and split the two leaves, and routed 687 nets in one attempt (3,386, 264, 8,
0 violations). The third round read setup +7.3 ps, hold +5.2 ps and one pin
at 329.0 ps (the input of one of the new buffers), repaired it with one
buffer and routed 14 nets in one attempt. Both stages are still needed on
the new tree: without the slew stage the leaves would read about 62 to
63 ps at TT, over the 60 ps limit (the plan, section Slew stage and third
ECO round).

Final database
~~~~~~~~~~~~~~

The final report read +7.3 ps of setup at SS and +5.2 ps of hold at FF, with
50,787 standard cells and 8 banks, 10.4% of them SLVT. Signoff read the same
setup and hold (``func`` +7.3 ps at SS; +5.2 ps at FF, +11.7 ps at TT,
+25.8 ps at SS; ``shift`` +490.7 ps of setup), 44.2 ps of clock slew at TT,
1.33% of drop and 72.97 mW. Its port skew against the mean arrival was
31.6 ps at SS (mean 319.7 ps), 29.9 ps at TT and 31.0 ps at FF, against
62.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (final database)
     - Release 2.0's flow (baseline)
     - Release 2.1
   * - registers at SS, FF
     - 329.5 to 447.6 ps (118.1 ps), 192.6 to 261.6 ps (69.0 ps)
     - 292.7 to 364.2 ps (71.5 ps), 181.6 to 234.0 ps (52.4 ps)
   * - banks ahead of their writers' mean, SS and FF
     - -44.7 to 30.9 ps, -30.6 to 14.3 ps
     - 70.2 to 81.8 ps, 39.4 to 50.4 ps
   * - standard cells: synthesis, kept, added
     - 42,491, 36,978, 15,897 (52,875 in all)
     - 42,491, 36,978, 13,809 (50,787 in all)
   * - hold buffers: bank pins, input ports, scan links, register to
       register, other
     - 4,533: 2,211, 1,750, 509, 63, 0
     - 2,500: 0, 2,135, 286, 79, 0
   * - clock cells: root buffers, tree buffers, dummy loads, delay
       buffers, bank buffers, gates, gate copies, leaf copies
     - 2, 2,037, 907, 61, 8, 197, 240, 2 (tree buffers LVT)
     - 2, 2,030, 883, 39, 14, 197, 240, 2 (tree buffers SLVT, 7 gates SLVT)
   * - power on the bench workload at TT: clock network, registers,
       logic, banks
     - 70.95 mW: 14.94, 10.22, 3.54, 42.25 mW
     - 72.97 mW: 17.56, 10.22, 2.93, 42.25 mW
   * - of it internal, switching, leakage
     - 36.60, 9.22, 1.13 mW
     - 38.75, 9.00, 1.21 mW
   * - SLVT share
     - 5.5% (2,882 of 52,875)
     - 10.4% (5,271 of 50,787)

Of the 2,135 hold buffers on input ports, 928 sit on the rename snapshot
map and 899 on the report targets. By signoff's per-cell power, the clock
network's 17.56 mW are 15.35 mW in the 2,034 SLVT tree buffers (8.93 mW
internal), 1.15 mW in the dummy loads (1.08 mW in the 639 SLVT ones),
0.50 mW in the gates and 0.38 mW in the delay buffers.

Clock cells in LVT (trial, not a layout)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To find how much of the power is the clock cells' threshold voltage, a copy
of the final database had its 2,718 SLVT clock cells (2,032 tree buffers,
2 roots, 639 dummy loads, 39 delay buffers and 6 bank feed buffers) swapped
in place to their LVT twins, with placement and wires unchanged, and
``signoff run --only power`` ran on it in a scratch clone at four threads.
The same command on the unchanged database gave 72.97 mW again, equal to the
release run. The project's clock report ran on the copy with the final SPEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - Release 2.1
     - clock cells in LVT
   * - power, clock network, leakage
     - 72.97, 17.56, 1.21 mW
     - 70.17, 14.76, 1.13 mW
   * - registers at SS
     - 292.7 to 364.2 ps (71.5 ps)
     - 335.0 to 422.0 ps (87.0 ps)
   * - registers at FF
     - 181.6 to 234.0 ps (52.4 ps)
     - 194.9 to 250.8 ps (55.9 ps)
   * - banks ahead of their writers' mean, SS and FF
     - 70.2 to 81.8 ps, 39.4 to 50.4 ps
     - 86.7 to 99.3 ps, 45.4 to 57.8 ps

The clock cells' threshold voltage accounts for all of the rise: in LVT the
block would draw 70.17 mW, 0.78 mW under Release 2.0. The same tree in LVT,
however, misses the skew (87.0 ps) and insertion (422.0 ps) targets, which
is why the plan chose SLVT. The power target therefore conflicts with the
skew and insertion targets on this tree. Setup and hold of the trial were
not timed, and it was not routed or signed off.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - target (issue's table)
     - Release 2.0
     - Release 2.1
     - verdict
   * - skew at the registers at most 80 ps
     - 118.1 ps
     - 71.5 ps
     - met
   * - latest register arrival at most 400 ps
     - 447.6 ps
     - 364.2 ps
     - met
   * - banks ahead 50 to 100 ps (the plan: 65 to 100)
     - 26 to 31 ps (route stage)
     - 70.2 to 81.8 ps
     - met
   * - clock slew at TT at most 60 ps
     - 52.9 ps
     - 44.2 ps
     - met
   * - hold buffers at most half of the baseline's (2,266)
     - 4,533
     - 2,500
     - missed by 234
   * - cells after route fewer than the release
     - 52,875
     - 50,787
     - met
   * - power lower than the release, with leakage
     - 70.95 mW (1.13 mW leakage)
     - 72.97 mW (1.21 mW leakage)
     - missed by 2.02 mW
   * - SLVT share at most 28%
     - 5.5%
     - 10.4%
     - met
   * - signoff PASS, setup and hold met at every corner in both modes
     - PASS
     - PASS
     - met

The hold buffer target was worked at three times: the port buffers in RVT
and a hold buffer beside the load (section Input buffers in RVT), the
report links' gates clocked a stage earlier (section Registers that capture
input ports, early; not taken), and placement's hold buffers taken out with
the banks fed per branch (section Banks fed per branch, and placement's hold
buffers). The input ports keep the rest: each needs about 30 ps of path at
FF against a register at the mean arrival, with a minimum input delay of 0.
The power target was not worked at by a new layout. The trial above shows
its cause, the tree's SLVT cells, which the plan chose for insertion delay
and skew: the same tree in LVT would draw 70.17 mW but miss both.

Release run
~~~~~~~~~~~

``signoff run signoff/pheasant_bru.toml --release`` on commit 1987b4c, which
holds the run's record, in the clone's build folder at eight threads (14 min
44 s)::

    SIGNOFF PASS pheasant_bru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared 21 figures with ``runs/signoff.csv``, all within
their bounds. The lock was not applicable there, since the clone has no
locked limits beside it; ``signoff lock`` in the working checkout gives LOCK
PASS.

The same command on commit 8a557ea, which adds only records and documents,
ran in the working checkout with its build folder linked to the clone's
(14 min 34 s)::

    SIGNOFF PASS pheasant_bru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock (3 items) and the record (21 items) among the checks passed.
Release 2.1 is commit 8a557ea.

Stock drop analysis
-------------------

The final stage of Release 2.0's flow printed a worst drop of 3.24% on VDD
and 3.44% on VSS, while signoff's drop analysis of the same layout reads
1.34%. The two analyses differ in where the supply enters and in the power
they load the grid with. The stock one, ``analyze_power_grid`` as the flow
scripts call it, generates its own sources: bumps at the tool's default
140 um pitch (``-source_type BUMPS``), of which the 154 um die holds only a
few, and it takes power from the timer's default activity. Signoff feeds the
M7 straps at the parent's M8 crossings, 166 points on VDD and 171 on VSS
(``[power]`` in ``signoff/pheasant_bru.toml``), with the bench workload's
power. Run by hand on the new tree's detailed route, the stock analysis read
3.32% on VDD. Since the drop that the block is held to is signoff's, the final stage
no longer runs the stock one (``flow/finish.mk``), and nothing in the
project reads its figure.

Not run
-------

The route stage of commit 27b1a48 and the first ECO round of the build of
commit 5b6dac6 with the guides moved were not extracted. The LVT trial of
the clock cells was not timed for setup and hold, nor routed. No layout
with a different tree was built for the power target. The cause of the
DRT-1231 stops was not found.
