P = 8 top, clock trunk and register tap delay
=============================================

Four builds of the P = 8 top (flow variant ``p8``) through the clock tree,
the first three from the same placed database and the fourth from a new
placement: the released partition's views, 8
partitions in two rows of four round a 40.5 um spine, die 586.512 x 321.3 um.
Figures are those that the flow's balance step and repair print
(``build/flow/p8-cts.log``): SS, placement parasitics with clock wires
estimated on M5, after the tree and the repair's setup and hold passes
(setup margin 25 ps, hold margin 40 ps). "Partitions" is the mean arrival of
each partition's registers (its clk pin plus its internal latency of
257.8 ps from its slow timing view) against the mean arrival of the top's
2,724 clk registers.

.. list-table::
   :header-rows: 1

   * - Build
     - Partition clock pins
     - Partitions vs the top's mean
     - Setup
     - Hold
     - TNS
   * - 1 (commit 1e8b943, previous session)
     - a partition tap per column, driving the two pins straight
     - +128 to +131 ps
     - -17.8
     - +39.9
     - -55.3
   * - 2 (commit 98d95b7)
     - on the column's register tap, balanced by the tree builder
     - +127.1 to +185.1 ps
     - -6.2
     - +39.7
     - -16.7
   * - 3 (commit 9c41cb9)
     - a partition tap per column, 7 buffers in front of each register tap
     - -1.7 to -4.7 ps
     - +25.5
     - +38.8
     - 0
   * - 4 (commit 214114d)
     - as 3, trunk nets named apart from their buffers, nets split at 80 um
     - 7 buffers on each tap; +0.5 ps (-1.0 to +2.0) before the repair
     - +19.6
     - +37.5
     - 0

Build 1. The trunk reached every column tap through the same 9 buffers and
about 383 um of wire, but the partitions' registers sat a whole internal
latency behind their pins, while the top's registers sat only their tree's
depth behind the register tap. The balance step of the P = 6 build only
puts buffers in front of a partition pin that is early, so nothing met the
late partitions.

Build 2. With the partitions on the register tap, the tree builder put them
on a macro tree of their own under each tap and balanced it only coarsely:
column 0 at +127 ps, column 2 at +185 ps. The lateness was less but no longer
the same in each column.

Build 3. ``flow/fdeq_top/trunk_repair.tcl`` measures the partitions against
the top's mean after the tree and puts buffers (BUFx12_ASAP7_75t_L, one step
of 24 ps) in front of every column's register tap, the same number in each
column, then runs the flow's repair::

    Register tap delay: partitions' registers +155.7 ps from the top's mean of 517.1 ps (+154.3 to +157.3), 0 buffers on each tap
    Register tap delay: partitions' registers +22.6 ps from the top's mean of 650.3 ps (+21.1 to +24.1), 6 buffers on each tap
    Register tap delay: partitions' registers +0.4 ps from the top's mean of 672.5 ps (-1.1 to +1.9), 7 buffers on each tap
    Clock balance on clk: mean 699.1 ps over 2724 registers (-12.7 to +43.5 ps), 86 groups from -12.4 to +43.5 ps, 0 buffers added or removed
    worst slack max 25.5
    worst slack min 38.8
    tns max 0.0

Build 4 is the build that was routed and signed off (run record "Release
2.0 candidate build"). There, from the sign-off parasitics
(``make p8-clock``), the partitions' mean register arrivals lie -12.8 to
-1.5 ps from the top's mean at SS (skew between partitions 11.3 ps) and -2.4
to +6.0 ps at FF (8.4 ps), against -25.7 to +20.2 ps (45.9 ps) and -5.8 to
+28.5 ps (34.3 ps) for the P = 6 top of the same run record.

The spread of the eight partitions is 3.0 ps in build 3 (about 3 ps in build 1,
58 ps in build 2). The register taps' delay is a flow step of the variant
``p8`` only (its POST_CTS_TCL), so the P = 6 build is unchanged by it.
