Clock trees
===========

The clock tree stage (``flow/cts.tcl``) builds the trees of ``clk`` and
``ring_clk`` on the placed design, reads the constraints again so that the
port budgets count from the built tree, repairs setup at ss_100C_1v60 and hold
at ff_n40C_1v95. Figures below are read at the slow corner with placement
parasitics unless a corner is named.

The tree builder alone
----------------------

The first trees were built on the placement of commit 4507989 with the stock
command and several settings of buffer list, cluster size and level balancing.
In every one the subtrees behind the 77 clock gates landed away from the
ungated registers, and the SRAMs got a tree of their own. The best setting
(``clkbuf_16`` at the root, ``clkbuf_8`` and ``clkbuf_16`` below, clusters of
30 sinks within 80 um) gave, per group of registers:

.. code-block:: text

   ungated registers                   n= 6284  mean 5.05
   engine[0] bound_gate                n=   24  mean 5.86
   engine[1] bound_gate                n=   24  mean 6.06
   engine[3] datapath_gate             n=  706  mean 4.44
   correlator g_engine[1] head_gate    n=   82  mean 4.41
   SRAM clock pins                     n=   16  min 4.17  max 6.48

Before any repair that tree read -3.77 ns of setup slack and -1.39 ns of hold
slack at the slow corner, the hold misses on the SRAM inputs. The worst setup
paths ended on the correlator's slot clock gates, whose enable waited for the
read multiplexers while the gate's clock pin arrived 3.1 ns ahead of the
launching register:

.. code-block:: text

   u_correlator/read_station[0] -> g_entry[2].g_station[0].slot_gate/gate/GATE
   clock gating check   arrival 19.362   required 14.610   slack -4.752

Fixes
-----

- RTL (commit 9cce355): each of the 32 slots compares its own rank with the
  update, so the gate enable no longer passes the read multiplexers. The
  synthesized netlist grew from 107,616 to 113,389 cells (108,735 without
  buffers and ties, within the 111,000 cells that the limits then allowed).
- The SRAM clock pins are disconnected before the tree is built and each joins
  the nearest leaf net of the ungated registers afterwards.
- ``flow/scripts/clock_balance.tcl`` moves each gate's clock input until the
  mean arrival at its registers is within 0.1 ns of the ungated mean: a
  ``clkbuf_2`` in front of an early gate, and a late gate fed from the input
  of the buffer that drove it.
- ``scan_en`` and ``test_mode``, free in the flow's constraints, reached
  ``ring_clk`` registers with a ``clk`` input delay and the 12 ns crossing bound,
  which no tree can meet (-3.3 ns on ``u_ring/ring_dout``). Those paths now
  take a ``ring_clk`` budget (``constraints/flow_scan.sdc``, read by the flow
  only).

Result
------

The run of commit 751683e (make cts, 4 cores, about 20 minutes) reads:

.. code-block:: text

   clock balance: 6218 ungated registers, 77 gates
   clock balance: ungated mean 5.013 ns
   clock balance: 82 buffers added, 35 gates fed from further up,
                  worst gated group -0.099 ns from the ungated mean 5.013 ns after 6 rounds
   worst slack max -1.705   worst slack min -0.121      (after the tree, before repair)
   [INFO RSZ-0032] Inserted 380 hold buffers.
   worst slack max -1.359   tns max -7.689              (after repair)
   worst slack min  0.033

All groups of registers then lie between 4.47 and 5.20 ns at the slow corner,
the SRAM clock pins between 4.84 and 5.17 ns, and ``ring_clk`` reaches its
registers at about 2.0 to 2.5 ns. The worst functional path keeps 0.061 ns
(``engine[2]`` row sum). The seven paths below zero run from ``scan_en``
through the scan-out gates to ``scan_out[0..7]``: the flow times that port to
port path at the functional period, while sign-off holds ``scan_en`` constant
in both modes, so it has no timing there. They are listed as a weakness of the
flow's constraints and are not repaired.

Placement density 0.45
----------------------

The global route of that tree overflowed over the correlator (route record),
so the design was placed again at a density of 0.45 and the tree built again
(commit of this record, make cts, 4 cores). A first attempt stopped in the
alignment with EST-0104 (inconsistent parasitics state): buffer insertion
followed connection changes made in the same round. Each round now moves the
late gates, estimates again, then buffers the early ones, and buffers left
without loads are removed at the end.

.. code-block:: text

   clock balance: 6218 ungated registers, 77 gates
   clock balance: ungated mean 5.093 ns
   clock balance: 111 buffers added, 116 gates fed from further up, 19 buffers removed,
                  worst gated group +0.315 ns from the ungated mean 5.093 ns after 7 rounds
   worst slack max -2.192   worst slack min -0.243      (after the tree, before repair)
   [INFO RSZ-0032] Inserted 535 hold buffers.
   worst slack max -1.541   tns max -7.733              (after repair, scan_en to scan_out only)
   worst slack min  0.041

A gate that had been given a buffer and then read late is not moved again,
so one group stays 0.3 ns late. After repair the means of the 77 gated groups
lie between 4.97 and 5.42 ns, the ungated registers between 4.5 and 5.42 ns
(mean 5.04 ns), and the SRAM clock pins between 4.60 and 5.43 ns. The worst
functional setup path keeps 0.045 ns (``engine[3]`` row sum).

A partial sign-off run on this clock tree database (``--only gatesim, size,
structure, crossings, macros, grid, placement``, with ``files.odb`` pointed at
it) passed all seven groups. Gate-level simulation ran all eight bench runs
on the synthesized netlist and on the netlist of the database, from three
random starts and from all ones (16 of 16 items, 582 s):

.. code-block:: text

   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  macros       11 of 11 items passed, 109 s
   PASS  crossings    6 of 6 items passed, 148 s
   PASS  placement    4 of 4 items passed, 152 s
   PASS  gatesim      16 of 16 items passed, 582 s

A second partial run on the same database compared it with the synthesized
netlist and with the RTL (``--only equiv,rtl``). Both passed; in the RTL
comparison 94 of 41,470 compare points (carry bits of the engines' row sums)
rest on 20,000 random cycles and are not proved.

Clock arrival at the register clock pins of that database, read in one
session per corner with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - ``clk``
     - ss_100C_1v60
     - 13,402
     - 4.469
     - 5.083
     - 5.503
   * - ``clk``
     - ff_n40C_1v95
     - 13,402
     - 1.774
     - 2.011
     - 2.219
   * - ``ring_clk``
     - ss_100C_1v60
     - 66
     - 2.114
     - 2.222
     - 2.726
   * - ``ring_clk``
     - ff_n40C_1v95
     - 66
     - 0.861
     - 0.917
     - 1.281

The spread of the port registers alone, which the specification bounds, was
not separated here (the query stopped on a command that the timer lacks); the
sign-off clocks check reads it after routing.

The whole sign-off run on the routed design of commit 6615c53 read it at
ss_100C_1v60: of the 347 port registers of ``clk``, two station 0 input
registers lie more than 0.5 ns from the mean, on an early leaf of the tree:

.. code-block:: text

   fail port_skew/func/ss_100C_1v60/clk: 0.63458 ns (at most 0.5),
        station[0].u_ingest/head_word[26]$_DFFE_PP_/CLK at 4.171, mean 4.805; 2 of 347 port registers over

The ``ring_clk`` port registers passed. The miss stands in the open items.

Clock gate enables at the gate
------------------------------

After the full route, the worst setup path ends at a correlator slot gate's
enable, and the gate's clock arrives 1.8 ns before the registers that
launch the enable (final report of the full route, slow corner):

.. code-block:: text

   5.188 ^ u_correlator/update_rank[10]$_DFF_P_/CLK           (launch)
   3.377 ^ u_correlator/g_entry[2].g_station[1].slot_gate/gate/CLK   (capture, one period earlier)
   -0.582 slack, 9.7 ns of enable logic

Below the gate the tree builder left one root buffer and eight leaf buffers
for the slot's registers, which spread over 200 by 190 um: gate 0.34 ns,
root 0.50 ns, leaves 0.51 ns. Taking the root buffer out would let the
balance step put its delay in front of the gate instead. That was tried on
the clock tree database of commit 6615c53 in a scratch session, and made it
worse: the gate then drove the eight leaf buffers and the tree's dummy
loads, its own delay rose from 0.33 to 1.10 ns, its clock input came 0.5 ns
earlier (3.83 to 3.32 ns), and the worst gated group ended 1.48 ns late of
the ungated mean. The change was not kept. The enable is repaired instead on
its cells after routing, by the second repair round (runs/flow-route.rst),
which keeps the wires that the full route had made.

Clock port buffers
------------------

Sign-off read the ``clk`` root wire, from the port on the south edge to the
tree's first buffer, at an antenna ratio of 1,150.6 against 400 on met4, and
``ring_clk`` at 962.1, because diodes are kept off clock nets and a port has
no diffusion to take the charge. The third build's final report also gave
that pin (``clkbuf_regs_0_clk/A``) the worst slew, 1.16 ns, set by the
port's assumed driving cell through the wire. The tree step now puts a
``clkbuf_16`` beside each clock port once the tree is built
(``flow/scripts/clock_port_buffer.tcl``), so the long wire hangs on the
buffer's output diffusion and its slew is set by an on-chip driver.

On the fourth build's placement (commit 4b1c47c) the ``clk`` buffer drives
the tree's two top buffers and the ``ring_clk`` buffer one. The balance step
then read an ungated mean arrival of 4.855 ns, the worst gated group
+0.393 ns from it, and port register arrivals of 4.600 to 5.036 ns about a
mean of 4.844 ns; the tree stage ended at +0.036 ns setup and +0.040 ns hold
in the flow's estimate. In that estimate the buffer drives 0.437 pF at
0.663 ns of slew at ss, so the root wire's sinks are still far above the
150 ps that sign-off allows clock pins at tt; repeaters along the wire are
not written.

Clock gates held at their placement (not kept)
----------------------------------------------

Reading the fourth build's tree database showed why the gate enables fail:
the tree builder moves each clock gate from where placement put it, beside
its enable logic, towards its registers. All 77 gates moved, the farthest by
631.4 um (``engine[2].u_engine/best_gate`` by 467 um, the
``g_entry[3].g_station[1]`` slot gate by 253 um). The enable nets that it
stretched were the worst slew pins after the tree (``best_gate`` enable at
3.68 ns; the slot gate enable driven by a ``nor2_1`` into 57 fF at 1.66 ns,
whose setup time alone was 0.69 ns), and 87 pins broke the slew limit
against 12 at placement.

The tree step was run once with each gate put back at its placed location
after the tree was built, in the same build folder:

.. list-table::
   :header-rows: 1

   * - Tree step
     - Pins over the slew limit after the tree
     - Setup before repair after the tree
     - Worst gated group after balance
     - Global route after repair: WNS / TNS / hold
   * - gates where the tree builder left them (commit 4b1c47c)
     - 87
     - -2.087 ns (gate enables)
     - +0.393 ns
     - -0.800 ns / -130.7 ns / -0.036 ns (3 threads; runs/flow-rebuild.rst, fourth build)
   * - gates back at their placement
     - 16
     - -1.537 ns (``scan_group`` registers)
     - +1.279 ns
     - -0.911 ns / -274.7 ns / -0.024 ns

Back at their placement, the gates drove their registers' subtrees over
wires of up to 631 um, 222 moves up the tree could not bring the late
groups back, and groups of the engines and the correlator landed 0.5 to
1.5 ns after the ungated registers (``engine[3].u_engine/best_gate``
+1.499 ns, ``engine[1].u_engine/datapath_gate`` with 706 registers
+0.783 ns, read in a separate session on the tree database). Every path out
of those groups lost that time, and global routing's repair ended at
-0.911 ns against -0.800 ns with the gates left where the tree builder put
them (and -0.473 ns in the third build, without the port buffers). The change was not kept;
the detailed route of that database was stopped before it had made a pass.
The enable nets are left to the repairs at global routing and after
routing, which buffer them. A gate placed between its enable logic and its
registers' subtree, with the balance step able to move a late group earlier,
is not yet tried.

Port registers balanced per clock (not kept)
............................................

Sign-off counts every register on a port path, the scan ports' first and
last chain flops included, per clock: ``station[0].u_late/u_ram/rd_data[30]``
is the last flop of a chain, and ``u_ring/ring_dout`` drives its port. The
balance step held only the station and track-finder registers of ``clk``,
and it ran before the clock pin slew step, whose split leaves then moved
them again. A probe on the fourth build's tree database read, at ss on the
placement estimate:

.. code-block:: text

   clk       360 port registers  4.257 to 5.208 ns, mean 4.856 (station[0].u_late/read_pointer[5] and rd_data[30] early)
   ring_clk   52 port registers  2.018 to 4.150 ns, mean 2.291 (u_ring/ring_dout late)

``u_ring/ring_dout`` sits beside its port at the north edge, but its clock
ran from the port to the ``ring_clk`` root 900 um away, down two levels and
back through four ``clock_slew_buffer`` cells that the slew step had placed
at the centroids of ever farther leaf halves.

The step was rewritten to run after the slew step, to take the scan and
ring ports in, to balance each clock on its own, and to feed a late
register from the input of its leaf driver, or from a buffer of its own on
the ancestor net whose arrival comes nearest the mean, undoing any move
that leaves a slow clock pin. On the same placement, in a scratch folder at
3 threads, the tree stage gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth build's tree
     - Rewritten step
   * - ``clk`` port registers
     - 4.257 to 5.208 ns
     - 4.667 to 5.122 ns (mean 4.902)
   * - ``ring_clk`` port registers
     - 2.018 to 4.150 ns
     - 2.599 to 3.088 ns (mean 2.875)
   * - clock pins over 0.22 ns at ss after the tree
     - 23 (13 nets)
     - 18 (11 nets)
   * - setup / hold after the tree's repair
     - +0.036 / +0.040 ns
     - +0.036 / +0.040 ns
   * - global route's repair
     - -0.468 ns in the repair, -0.800 ns at the end
     - -1.063 ns on ``u_timebase/reach_sum[1]`` after 4,260 moves, stopped

Global routing's repair then held at -1.063 ns from
``u_correlator/output_queue/count[0]``, a track-finder port register by the
east edge, to the crossing counter at the west edge, 2.6 mm away. The step
delays every early port register by a buffer, and such a register's paths
into the die lose what its launch gains. That run was stopped, and the
change was not kept. A balance that moves the mean rather than the early
registers, or that leaves registers with long internal paths alone, is not
tried.

Clock pin slew by copies of the leaf driver
-------------------------------------------

The build folder was lost with its machine once more, and the stages up to
placement were built again from commit 4d4295f; the netlist and placement
stages are those of the fourth build's scripts. A probe read the tree
database at tt on the placement estimate, since sign-off holds clock pins to
150 ps there:

.. code-block:: text

   clock pins over 150 ps at tt: 37
   station[2].u_late/u_ram/clock_slew_net9781   1 pin  0.486 ns   buffer 1,082 um from the macro's clock pin
   station[3].u_ped/clock_slew_net9788           1 pin  0.345 ns   buffer 865 um from the pin
   clknet_3_4_0_ring_clk                         9 pins 0.157 ns   driver 350 um from all its flops
   u_ring/ring_dout  2.322 ns  behind clock_slew_buffer9831, 9849, 9804 and 9832

The slew step had two faults. It placed each new buffer at the mean of its
sinks' instance origins, and a macro's origin lies up to 1 mm from its
clock pins, so the buffers of five SRAM clock pins sat at the far corner of
their macro. It also cut a leaf into the half nearer and the half farther
from its driver; the farther half of a ``ring_clk`` leaf lay on both sides
of the driver, its buffer landed between them, 700 to 780 um from each, and
that half was cut again in the next round. ``u_ring/ring_dout`` thus ran
behind four buffers in a row, which is the 1.64 ns port register skew of
the whole run on the fourth build.

The step now reads pin positions, cuts a leaf in two by place (two groups
about the two sinks farthest apart), and gives one group to a copy of the
leaf driver fed from the driver's own input net, so the depth stays equal.
One copy a round goes on each net. Where the copies have slowed the net
above past 0.50 ns at ss, a buffer beside the driver takes the group
instead, and a lone far sink gets a buffer halfway along its wire. The
port balance takes in the last flop of each ``clk`` chain, whose output
reaches ``scan_out`` through a gate, and it no longer delays an early port
register whose own paths are short of 0.5 ns of slack, since the output
queue counters, delayed so, left -1.06 ns on their paths across the die
(the section above). The step runs after the gate balance and before the
port balance, and once more at the end.

Tries on the same placement, each a tree stage at 4 threads in a scratch
folder:

.. list-table::
   :header-rows: 1

   * - Try
     - Result at the tree
     - Kept
   * - copies, slew step before the gate balance, leaves to 0.18 ns
     - worst gated group +0.923 ns (+0.393 ns before), 160 balance buffers
     - no
   * - copies after the gate balance, leaves to 0.18 ns
     - 137 copies, 0 clock pins over 150 ps at tt, but the ``ring_clk`` net
       above the copies at 1.04 ns at ss and 69 clock buffer inputs over
       0.5 ns; 9 port buffers, 3 of them on the output queue counters
     - no
   * - clock buffer inputs held to 0.18 ns as well
     - 565 copies and 94 nets left over, port registers 4.97 to 7.10 ns
     - no
   * - copies up to 0.40 ns above, else a buffer at the group's centre
     - a buffer at the far group's centre keeps the long wire on the leaf,
       and eight buffers in a row formed before ``ring_dout``
     - no
   * - copies up to 0.50 ns above, else a buffer beside the driver, leaves
       to 0.20 ns, a lone far sink buffered halfway (commit 564fa31)
     - see below
     - yes

The tree stage of commit 564fa31 in the build folder itself, against that
of commit 4d4295f on the same placement:

.. list-table::
   :header-rows: 1

   * - Figure (placement estimate)
     - Commit 4d4295f
     - Commit 564fa31
   * - clock pins over 150 ps at tt
     - 37
     - 0
   * - ``u_ring/ring_dout`` clock at tt
     - 2.322 ns, four buffers in a row
     - 1.796 ns, a copy and two buffers on its 900 um wire
   * - ``clk`` port registers at ss
     - 339, 4.600 to 5.036 ns about 4.844 ns
     - 347, 4.623 to 5.192 ns about 4.887 ns (two counters kept early)
   * - leaf repairs
     - 84 split behind a buffer
     - 75 copies, 20 buffers
   * - clock buffer inputs over 0.5 ns at ss (worst)
     - 14 (0.714 ns)
     - 39 (0.724 ns)
   * - gated groups about the ungated mean
     - -0.07 to +0.78 ns
     - -0.32 to +0.45 ns
   * - setup / hold after the tree's repair
     - +0.036 / +0.040 ns
     - +0.016 / +0.038 ns

These are figures of the placement estimate. The routed clock pins, port
registers and clock buffer inputs are read by sign-off on the routed
database, which this record does not yet have.

Global routing of that tree (``make``, 12 threads) ended with no overflow
and read -2.575 ns setup and -0.040 ns hold before its repair, and
-0.230 ns (TNS -4.667 ns) and -0.056 ns after it, where the fourth build
read -0.800 ns (TNS -130.7 ns) and -0.036 ns. The worst paths are the
correlator's slot gate enables and its regression sums; the output queue's
paths across the die to the crossing counter read -0.046 to -0.056 ns.
