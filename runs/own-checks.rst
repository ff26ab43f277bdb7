Own checks that counted what they never examined
================================================

Runs: ``scripts/reset_xcheck.py`` and the other own checks, on the RTL, on
the ECO's changed RTL and on the netlists and databases of an empty-folder
build of commit 87321e2 (Release 2.1's stages, then the ECO of Release
2.2), at commits 88a95a9 and 6f9a874.

Four-state reset check
----------------------

The check listed eleven control outputs and printed "11 control outputs
checked", but its testbench looked at nine. ``rn_clear_valid`` and
``rn_clear_mask`` were added to the list with the rename clear port and were
never connected in the testbench. The script failed only on a reported name
that was not on its list, so an output that was never looked at passed.

An RTL copy without ``rst`` in the enable of ``u_allocator.u_rename_clear_gate``
and in ``rename_clear_next`` leaves ``rn_clear_mask`` unknown after reset.
The old check passed it:

::

    reset x-check: PASS, RTL, 11 control outputs checked from rising edge 3 after the reset pins fell, in 94 core_clk cycles (core_rst_n released after edge 16) and 10 reg_clk cycles (reg_rst_n released after edge 4)

The testbench now connects and checks both ports and prints one ``CHECKED``
line, with its number of checks, for every output that it looked at. The
script fails when a listed output has no such line, when an output that is
not listed has one, and on any simulation line that it does not parse. The
count in its result line is the testbench's. The old testbench with the new
script fails with all eleven outputs unchecked. ``core_rst_n`` now rises at
35 ns, more than three ``reg_clk`` cycles after ``reg_rst_n`` fell, as the
interface's power-up order requires.

The self-test (``make check-reset-x-selftest``) runs three bad inputs, and
each must fail with its own line:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - line seen
   * - RTL copy, kill mask gates without reset
     - ``reset x-check: kc_kill_mask unknown after core_clk edge 3``
   * - RTL copy, rename clear gate and valid without reset
     - ``reset x-check: rn_clear_mask unknown after core_clk edge 3``
   * - testbench copy without the ``rn_clear_mask`` check
     - ``reset x-check: FAIL, listed outputs never checked by the testbench: rn_clear_mask``

Results of the fixed check, eleven outputs in each:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - design
     - result
     - run
   * - RTL
     - PASS
     - ``make check-reset-x``
   * - ECO's changed RTL (Release 2.2)
     - PASS
     - ``make eco-reset-x``
   * - placed netlist
     - PASS
     - empty-folder build of 87321e2
   * - routed netlist of Release 2.1's stages
     - PASS
     - empty-folder build of 87321e2
   * - routed netlist of the ECO (Release 2.2)
     - PASS
     - empty-folder build of 87321e2

Other own checks
----------------

The same fault, or a pass on an empty input, was looked for in every own
check. Each fix has a self-test that fails on the bad input named.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - fault
     - bad input and line seen
   * - scan shift
     - chain and flop counts came from the chain file, and a chain that the
       bench never compared passed
     - bench copy that skips chain 7: ``scan shift: chain 7 compared 0 of
       781 flops, 0 of 340516 flop states and 0 of 46 scan_out bits``
   * - clock report
     - a register or bank that neither clock reached dropped out of the
       figures, and the report still ended with ``done``
     - placed database with one bank's clock pin open: ``clock report:
       FAIL, 1 register clock pins on neither core_clk nor reg_clk``
   * - floorplan check, routed mode
     - a database without wires passed with 0 routed nets
     - placed database read as routed: ``FAIL routed nets: 0 signal nets
       with wires in the routed design``
   * - ECO power share
     - an empty list of added cells gave 0 mW and passed
     - empty list: ``FAIL ... lists no cells``
   * - 64x256 check
     - an empty netlist or a GDS without structures passed
     - empty netlist: ``FAIL ...: cannot be checked: empty file``
   * - SLVT share
     - a cell whose master has no threshold-voltage suffix was left out of
       the share without a message, and no self-test existed
     - placed netlist with one master stripped of its suffix: ``1 instances
       of masters without a threshold voltage, such as INVx1``; with every
       RVT cell turned SLVT: ``SLVT share 57.6% is above 28%``

The abstract, make names, critical path, cell growth and placed design
checks were read and left as they are. Weaknesses that remain:

- the critical path report fails only on a group that matches nothing, so a
  group that matches some of its banks or restore registers passes;
- the placed design check passes its macro checks on a design without
  macros (the floorplan check's count of eight banks runs beside it in CI);
- the floorplan check's routed mode catches a design without wires, not a
  net left partly unrouted (signoff's open-net check covers that case in the
  signoff run);
- the cell growth report finds hold buffers by the name pattern ``hold*``,
  and would report none without failing under another name;
- the 64x256 check's LEF list comes from the flow's settings, and a bank
  LEF missing from them would not be noticed.

On the placed database of the empty-folder build, the fixed scan shift
check gives the totals of the old one:

::

    scan shift: PASS, 16 chains, 11753 flops, core_clk chains of 780 to 781, reg_clk chain of 51, 826 shift cycles, 1479 scan_out bits and 5147993 flop states checked

The fixed checks were then run from commit 6f9a874 on both routed
databases of that build. All passed:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - Release 2.1's stages
     - Release 2.2's ECO
   * - scan shift
     - 16 chains, 11,753 flops, 5,147,993 flop states and 1,479 scan_out
       bits
     - 16 chains, 11,785 flops, 5,384,669 flop states and 1,767 scan_out
       bits
   * - SLVT share
     - 10.4% of 50,775 cells
     - 10.4% of 51,005 cells
   * - floorplan, routed mode
     - PASS, 51,497 signal nets with wires
     - PASS, 51,727 signal nets with wires
   * - clock report
     - 11,702 flops, 8 banks and 51 ``reg_clk`` flops, none unclocked
     - 11,734 flops, 8 banks and 51 ``reg_clk`` flops, none unclocked

The routed netlists are those of the build, not the released layout of
78d557d, whose database was on a machine that has since been replaced.
