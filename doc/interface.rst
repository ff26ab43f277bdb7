Pheasant-BRU interface
======================

Pheasant-BRU receives branch reports from eight branch units, frees the tags of
correctly predicted branches, picks the oldest mispredict, broadcasts kill and
clear masks to ten queues and returns the rename checkpoint of the mispredicted
branch. This document defines what is seen at the ports and registers. Widths
are given for ``NUM_TAGS`` = 80, the design's value, with ``TAG_BITS`` =
``$clog2(NUM_TAGS)`` = 7.

Conventions
-----------

Every input is sampled on the rising edge of its clock and every output comes
from a register in the block, unless the port table says otherwise.

Cycle *n* is the ``core_clk`` period between rising edges *n* and *n+1*. An
input "on the pins in cycle *n*" is sampled at the end of cycle *n*. An output
"presented in cycle *n*" changes after edge *n* and holds until edge *n+1*.
Latencies are counted from the cycle in which a report is on the pins (cycle
0), so a kill presented in cycle 5 has a kill latency of 5.

A tag is in exactly one of four sets: free, live, clearing or quarantined.
Tags at or above ``NUM_TAGS`` do not exist.

A ROB position is 10 bits, ``{wrap, index[8:0]}``. Position A is older than B
when the wrap bits are equal and A's index is smaller, or when the wrap bits
differ and A's index is larger. Equal positions are neither older nor younger.
The compare is only meaningful between positions that are in the ROB together,
which the core guarantees.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.25 ns
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``rpt_valid``
     - in
     - 8
     - one report per link and cycle; link *k* is cluster *k*/2
   * - ``rpt_tag``
     - in
     - 8 x 7
     - branch tag, link *k* in bits ``[7k+6:7k]``
   * - ``rpt_rob``
     - in
     - 8 x 10
     - ROB position of the branch, link *k* in ``[10k+9:10k]``
   * - ``rpt_mispredict``
     - in
     - 8
     - 1 for a mispredict, 0 for a correct prediction
   * - ``rpt_target``
     - in
     - 8 x 48
     - redirect target, link *k* in ``[48k+47:48k]``; read only with a mispredict
   * - ``kc_kill_valid``
     - out
     - 10
     - queue *q* (0 to 7 issue queues, 8 load-store queue, 9 reorder buffer)
   * - ``kc_kill_mask``
     - out
     - 10 x 80
     - tags to kill, queue *q* in ``[80q+79:80q]``; zero while its valid is low
   * - ``kc_clear_valid``
     - out
     - 10
     - a clear mask is presented
   * - ``kc_clear_mask``
     - out
     - 10 x 80
     - tags resolved correct and cleared, queue *q* in ``[80q+79:80q]``; zero
       while its valid is low
   * - ``rn_grant_valid``
     - out
     - 1
     - a tag is offered
   * - ``rn_grant_tag``
     - out
     - 7
     - the offered tag; zero while ``rn_grant_valid`` is low
   * - ``rn_tag_req``
     - in
     - 1
     - rename takes the offered tag in this cycle, if there is one
   * - ``rn_snap_map``
     - in
     - 512
     - map snapshot of the taken tag, register *r* in ``[8r+7:8r]``
   * - ``rn_snap_flptr``
     - in
     - 9
     - free-list head of the taken tag
   * - ``rn_clear_valid``
     - out
     - 1
     - a clear mask is presented to rename
   * - ``rn_clear_mask``
     - out
     - 80
     - tags resolved correct and cleared; zero while ``rn_clear_valid`` is low
   * - ``rn_restore_valid``
     - out
     - 1
     - a restore is presented, for one cycle
   * - ``rn_restore_tag``
     - out
     - 7
     - the recovering tag
   * - ``rn_restore_map``
     - out
     - 512
     - its map snapshot, same layout as ``rn_snap_map``
   * - ``rn_restore_flptr``
     - out
     - 9
     - its free-list head
   * - ``rn_restore_target``
     - out
     - 48
     - redirect target of the mispredicted branch
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 10 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous at the pin
   * - ``csr_req``
     - in
     - 1
     - request, four-phase handshake
   * - ``csr_we``
     - in
     - 1
     - 1 for a write
   * - ``csr_addr``
     - in
     - 4
     - register number
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_ack``
     - out
     - 1
     - acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - read data
   * - ``test_mode``
     - in
     - 1
     - forces every clock gate open
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - chain inputs; chains 0 to 14 on ``core_clk``, 15 on ``reg_clk``
   * - ``scan_out``
     - out
     - 16
     - chain outputs; held low in the RTL, connected when scan is inserted

``rpt_rob``, ``rpt_tag``, ``rpt_mispredict`` and ``rpt_target`` are read only
in a cycle in which the link's ``rpt_valid`` is high. A branch is never
reported earlier than four cycles after the last take of its tag. ``rn_snap_map`` and
``rn_snap_flptr`` are read only in a cycle with a take. ``csr_we``,
``csr_addr`` and ``csr_wdata`` must be stable while ``csr_req`` is high.

Normal operation
----------------

Tag offers
~~~~~~~~~~

The block offers one free tag in each cycle in which ``rn_grant_valid`` is
high. Rename takes it by raising ``rn_tag_req`` in the same cycle, with the
branch's snapshot on ``rn_snap_map`` and ``rn_snap_flptr``. A take moves the
tag from free to live at the end of the cycle. ``rn_tag_req`` in a cycle with
``rn_grant_valid`` low takes nothing and adds one to the refused-requests
counter.

``rn_tag_req`` must not depend on ``rn_grant_valid`` or ``rn_grant_tag`` of
the same cycle. The grant may leave the block as late as 772 ps into the cycle
and the request must reach the block by 440 ps (see the main budgets in the
plan), so no such path can close at integration. Rename raises the request
whenever it has a branch to rename, and registers both the request and the
grant. A take is the AND of ``rn_tag_req`` and ``rn_grant_valid`` in one
cycle, and both sides see it from their registers in the next cycle, with
the taken tag in rename's copy of ``rn_grant_tag``. Rename repeats a refused
request, with its snapshot, in a later cycle.

The offer presented in cycle *n+1* is the lowest-numbered tag that, in cycle
*n*, is free, is below the tag limit, and is not the tag offered in cycle *n*.
The tag offered in cycle *n* is left out whether or not it was taken, so an
offer that is not taken is presented again only after another tag has been
offered or no tag was offered. If no tag qualifies, ``rn_grant_valid`` is low
in cycle *n+1*. Offers are also suppressed as given under `Recovery`_.

A sustained take in every cycle is supported while at least two tags are free.

Snapshot write
~~~~~~~~~~~~~~

The snapshot of a take in cycle *n* is registered at the end of cycle *n* and
written to the checkpoint banks in cycle *n+1*. Bank *b* (0 to 7) holds
architectural registers 8\ *b* to 8\ *b*\ +7 of every tag, at address = tag.
The free-list pointer is held in flip-flops and written at the end of cycle
*n+1*.

Reports
~~~~~~~

A report on the pins in cycle 0 is registered at the end of cycle 0 and checked
in cycle 1. It is accepted when its tag is live in cycle 1. A report whose tag
is not live in cycle 1 is dropped and adds one to the not-live counter; several
such reports in one cycle add their number. Two reports of one tag in one cycle
are each taken as given.

A correct report accepted in cycle 1 clears its tag at the end of cycle 2, when
the tag is still live in cycle 2 and is not in a kill vector loaded at the end
of cycle 2. The tag then leaves the live set and is clearing in cycles 3 to
5. It is presented in the clear mask at the rename port in cycle 3 and at all
ten queue ports in each of the cycles 3 to 6. It joins the free set at the end
of cycle 5 and can be offered again from cycle 7. A clear of a tag that is
killed meanwhile is dropped without a count, and the tag is not in the clear
mask.

The clear is repeated because instructions that carry the tag's dependency bit
can still be on their way from rename to a queue. The block relies on two
rules of the core:

* Rename removes a tag from the dependency bits it gives new instructions at
  the end of the cycle in which ``rn_clear_mask`` presents the tag.
* An instruction renamed in cycle *r* is written to its queue no later than
  cycle *r* + 3, and a queue applies a clear mask presented in a cycle to every
  entry that it holds at the end of that cycle, including entries written in
  that cycle.

An instruction renamed up to cycle 3 is therefore in its queue by cycle 6, and
no instruction carries the old bit when the tag is taken again. A kill then
never removes an instruction through a stale bit.

``kc_clear_valid`` is high in every cycle in which the queue clear mask is not
zero, in all ten ports at once. ``rn_clear_valid`` is high in every cycle in
which the rename clear mask is not zero.

Recovery
~~~~~~~~

The accepted mispredicts of cycle 1 are compared all against all. The oldest
by ROB position becomes the candidate, registered at the end of cycle 1. Of
two mispredicts at the same ROB position, the lower link number counts as
older.

In cycle 2, the selection cycle, the candidate starts a recovery when no
recovery is in progress, or replaces the recovery in progress when its ROB
position is older. A candidate that is not older than the recovery in progress
(younger or at the same position) is dropped and adds one to the
mispredicts-dropped counter. The winner is registered at the end of the
selection cycle *s*. Counting from the report on the pins, *s* = 2.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - event
   * - *s*
     - selection; the offer presented in *s* can still be taken
   * - *s* + 1
     - no offer; the banks are read at the recovering tag's address and the
       snapshot write due in this cycle is dropped; the kill vector is loaded
       at the end of the cycle
   * - *s* + 2
     - no offer
   * - *s* + 3
     - kill presented at all ten queue ports (kill latency 5), restore
       presented at the rename port (restore latency 5), no offer
   * - *s* + 4
     - offers resume, chosen from the free set of cycle *s* + 3
   * - *s* + 8
     - last cycle of the recovery window
   * - *s* + 9
     - first cycle with no recovery in progress, unless another was selected;
       the quarantine is released to the free set at the end of this cycle

The kill vector loaded at the end of *s* + 1 contains every tag that is live
in cycle *s* + 1 and is one of: the recovering tag, a tag taken after the
recovering tag was taken, or the tag taken in cycle *s*. The last is needed
because a take is recorded in the dependency matrix only at the end of the
cycle after it. At the end of *s* + 1 the kill vector's tags leave the
live set and join the quarantine.

``kc_kill_valid`` is high in all ten ports in cycle *s* + 3, with the kill
vector on ``kc_kill_mask``. The kill vector always contains the recovering
tag unless that tag was freed by a clear before *s* + 1, which happens only
when the core reports one branch both correct and mispredicted.

The restore presented in *s* + 3 gives the recovering tag, the map and
free-list pointer of its snapshot, and the target of its mispredict report.
``rn_restore_valid`` is high for that one cycle. The restore outputs other
than the valid hold their last values while ``rn_restore_valid`` is low.
They are undefined after a core reset until the first restore.

The kill relies on three rules of the core:

* At a restore presented in cycle *n*, rename drops every instruction that it
  renamed after the recovering branch and that is not written to its queue by
  the end of cycle *n*.
* From then on rename gives new instructions no bit of the recovering tag or
  of any tag taken after it.
* A queue applies a kill mask presented in a cycle to every entry that it
  holds at the end of that cycle, including entries written in that cycle.

A recovery is in progress from cycle *s* + 1 to cycle *s* + 8. This covers
the restore, three cycles in which branch units may still report a killed tag
after the kill reaches them, and two cycles from the pins to the compare. A
later selection within the window replaces the recovery and starts a new
window, with its own kill and restore. The kill and restore of a replaced
recovery still appear, since they are already in flight, and a later restore
replaces an earlier one at rename.

The quarantine collects every kill vector and is released to the free set at
the end of the first cycle with no recovery in progress. A released tag can be
offered from two cycles later.

The mispredicts that lose the all-against-all compare of cycle 1 are not
counted.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. The requester raises ``csr_req`` with ``csr_we``, ``csr_addr``
and ``csr_wdata`` stable, and holds them until ``csr_ack`` rises. It then
lowers ``csr_req``, and the block lowers ``csr_ack`` in response. A new
request may be raised once ``csr_ack`` is low.

The port's inputs are registered on ``reg_clk``, and the registered request
passes a two-flop synchronizer into ``core_clk``. The access takes
place in the first core cycle in which the synchronizer's output is high,
which is the core cycle that begins at the second ``core_clk`` rising edge
after the ``reg_clk`` edge that samples ``csr_req`` high. A ``core_clk`` edge close to that
``reg_clk`` edge can make the access one core cycle earlier. A write updates
the register at the end of the access cycle, and a read captures the
register's value in that cycle into a hold register. The acknowledge passes a two-flop
synchronizer back into ``reg_clk``. ``csr_rdata`` is loaded from the hold
register on the ``reg_clk`` edge at which the synchronized acknowledge is
first seen high, and ``csr_ack`` rises one ``reg_clk`` cycle later, so the data
is stable from before the acknowledge rises until after the request falls.
``csr_rdata`` keeps its value between accesses and is zero after a register
port reset. A write also returns data: ``TAG_LIMIT`` gives its new value, a
read-only register its value in the access cycle, and ``COUNTER_CLEAR`` and
unused addresses give zero.

At the nominal clocks and outside a core reset the acknowledge rises four
``reg_clk`` cycles after the edge that samples the request, and never more
than six. A request that waits for the end of a core reset is acknowledged
at most five ``reg_clk`` cycles after the core domain leaves reset. The
acknowledge falls three ``reg_clk`` cycles after the edge that samples the
request low.

Registers
~~~~~~~~~

All registers are 32 bits. Bits that a register does not implement read as
zero, and writes to read-only registers and to unused addresses have no
effect. Unused addresses read as zero. Counters count modulo 2\ :sup:`32` and
are cleared by a core reset and by the counter clear.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 14 48

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0
     - ``TAG_LIMIT``
     - RW
     - ``NUM_TAGS``
     - bits 6:0 at every ``NUM_TAGS``; only tags below this number are offered
   * - 1
     - ``LIVE_COUNT``
     - RO
     - 0
     - number of live tags
   * - 2
     - ``RECOVERIES``
     - RO
     - 0
     - recoveries started, replacements included
   * - 3
     - ``REPLACED``
     - RO
     - 0
     - recoveries replaced by an older mispredict
   * - 4
     - ``MISPREDICTS_DROPPED``
     - RO
     - 0
     - candidates not older than the recovery in progress
   * - 5
     - ``REPORTS_NOT_LIVE``
     - RO
     - 0
     - reports whose tag was not live
   * - 6
     - ``WRITES_DROPPED``
     - RO
     - 0
     - snapshot writes dropped for a recovery read
   * - 7
     - ``REQUESTS_REFUSED``
     - RO
     - 0
     - ``rn_tag_req`` with no offer
   * - 8
     - ``COUNTER_CLEAR``
     - WO
     - 0
     - a write with bit 0 set clears the counters at addresses 2 to 7 and 9;
       reads as zero
   * - 9
     - ``RECOVERY_CYCLES``
     - RO
     - 0
     - ``core_clk`` cycles in which a recovery is in progress

Each counter adds its events at the end of the cycle in which they happen.
That is cycle 1 of the report for ``REPORTS_NOT_LIVE``, the selection cycle
for ``RECOVERIES``, ``REPLACED`` and ``MISPREDICTS_DROPPED``, *s* + 1 for
``WRITES_DROPPED``, and the cycle of the request for ``REQUESTS_REFUSED``.
The counter clear acts at the end of its access cycle: an event in that
cycle is lost, so the counter reads zero afterwards, and counting resumes in
the next cycle. A new tag limit applies to the offer chosen in the cycle after the
write, so a tag already offered can still be taken. A limit below the number
of live tags leaves those tags live until they are freed. A limit of 0 stops
all offers. Values above ``NUM_TAGS`` act as ``NUM_TAGS`` and read back as
written in bits 6:0.

``LIVE_COUNT`` is the population of the live set in the access cycle.

``RECOVERY_CYCLES`` adds one at the end of every cycle in which a recovery is
in progress, as section Recovery defines it (cycles *s* + 1 to *s* + 8, with a
replacement starting a new window). A recovery replaced in its window
therefore adds the cycles up to the replacement's window and then that
window's eight, and a cycle is never counted twice. A read gives the count in
the access cycle, before that cycle's event is added. Like the other counters
it is cleared by a core reset and by the counter clear, and a register port
reset alone leaves it counting. Its wrap from 2\ :sup:`32` - 1 to 0 is shown by
a directed test of the register unit alone (``make eco-wrap-test``), which
loads the counter three counts below the wrap and reads it after each count.
The block's testbench cannot show it, because it cannot run 2\ :sup:`32`
recovery cycles.

Release 2.1 lacks ``RECOVERY_CYCLES``. In Release 2.1 address 9 is unused
and reads as zero, a write to it returns zero, and ``COUNTER_CLEAR`` clears
only the counters at addresses 2 to 7. Apart from ``COUNTER_CLEAR``, which
also clears address 9 in Release 2.2, the ports and the other registers are
as in Release 2.1.

Resets
------

Both resets are asynchronous at the pins, active low, and pass a two-flop
synchronizer in their own domain. ``core_rst_n`` is held low for at least
three ``core_clk`` cycles and ``reg_rst_n`` for at least two ``reg_clk``
cycles. A domain is in reset from the second rising edge of its clock after
its reset pin falls until the second rising edge after it rises. Every
flip-flop is reset synchronously, so inputs are ignored from the first cycle
in reset and the outputs take their reset values one edge later. In the first
cycle after a domain leaves reset its ports accept transfers.

At power-up, ``core_rst_n`` rises no earlier than three ``reg_clk`` cycles
after ``reg_rst_n`` falls. After that, the domains can be reset alone and in
any order.

Core reset alone
~~~~~~~~~~~~~~~~

While the core domain is in reset, reports and takes are ignored,
``kc_kill_valid``, ``kc_clear_valid``, ``rn_clear_valid``, ``rn_grant_valid``
and ``rn_restore_valid`` are low and the masks and grant tag are zero. At the
end of the reset every tag is free, no recovery is in progress, the quarantine is
empty, the tag limit is ``NUM_TAGS`` and the counters are zero. The first
offer is presented in the second cycle after the reset ends. The checkpoint
banks keep their contents and the free-list pointers are undefined. Neither is
read before it is written again.

The core side of the register port handshake is reset by the register port
reset, not by ``core_rst_n``. A request raised while the core is in reset
waits, and its access takes place in the first cycle after the reset ends. A
request whose access took place before the reset completes with the data
captured in its access cycle. A write that has not yet taken place when the
core enters reset takes place after it, and so overrides the reset value.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

While the register port is in reset, ``csr_ack`` is low, ``csr_rdata`` is
zero and requests are ignored. The output of the ``reg_clk`` reset
synchronizer, not the pin, is synchronized into ``core_clk`` by a second
two-flop synchronizer, whose output resets the core side of the handshake.
The core side therefore enters reset two or three core cycles after the
register side, and leaves it two or three core cycles after the register side
has left reset, when the registered request is already low. An access that
the core side made before it entered reset stands. Every other access is
abandoned and is never made after the reset, however short the reset. A
request registered on the edge at which the register side enters reset is
abandoned when both synchronizers resolve alike, as in simulation. In silicon
they can resolve one cycle apart, and the access can then be made before the
core side enters reset, so either outcome is correct for such a request. The
core registers and counters are not affected. A request held high when the
reset ends is taken as a new request.

Test
----

``test_mode`` is held low in functional operation. While it is high, every
clock gate is open, so the gated registers load on every edge and the outputs
are not defined by this document. ``scan_en`` selects the scan path of every
flip-flop once scan is inserted. Both ``test_mode`` and ``scan_en`` change
only while both clocks run at the 10 ns shift period, and are then stable
for at least one shift period before the next rising clock edge. In the
RTL, ``scan_out`` is held low and ``scan_in`` and ``scan_en`` are not read. The checkpoint banks are
not on a chain.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a report of a tag whose kill is presented in the same cycle
     - the tag left the live set two cycles earlier, so the report is dropped
       and counted as not live
   * - a correct report of a tag in the kill vector loaded in the same cycle
       as its clear
     - the tag goes to the quarantine, is not freed and is not in the clear
       mask
   * - two reports of one tag in one cycle
     - each acts as given: two correct reports give one clear, two
       mispredicts take part in the compare, and a correct report with a
       mispredict can give both a clear and a recovery
   * - two mispredicts at equal ROB positions
     - the lower link number is older
   * - a candidate at the ROB position of the recovery in progress
     - dropped and counted
   * - a take in the selection cycle
     - the tag is live, is added to the kill vector, joins the quarantine,
       and its snapshot write is dropped and counted
   * - recovery read and snapshot write in one cycle
     - the read is done and the write is dropped; only the take of the
       selection cycle can meet this
   * - a take in a cycle with no offer
     - ignored and counted
   * - a report of a clearing tag
     - dropped and counted as not live
   * - a clear presented to the queues in the cycle in which a kill is
       presented
     - both apply; the cleared tag is never in the kill mask, because it left
       the live set before the kill vector was loaded
   * - tag limit written below the live count, or to 0
     - live tags stay live; no tag at or above the limit is offered; 0 stops
       offers
   * - register access during either reset
     - waits for the end of a core reset, is ignored during a register port
       reset
   * - counter event and counter clear in one cycle
     - the counter reads zero afterwards
