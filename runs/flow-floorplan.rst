Floorplan size from the first full synthesis
============================================

The outline was sized once, from the first synthesis of the full RTL, so that
utilization by the plan's definition is 44% on the floorplan after scan
replacement. That definition counts standard cells, taps included, and macros
over the core area less the keep-out. The numbers are fixed in
``flow/settings.tcl`` (``die_width``, ``die_height``) and change only with
this record.

Inputs
------

``make synth`` gave 108,972 standard cells and 8 SRAMs in
``build/segfit/synth.v``. A first floorplan at a trial outline of
3173.0 x 2441.0 um reported, after scan replacement of 11,864 flops:

.. code-block:: text

   scan replacement: 11864 flops replaced, 6 synchronizer first stages kept
   cells 938645 um2, taps 81066 um2 in 4835250 um2 of rows, macros 1951247 um2, core less keep-out 6867592 um2
   utilization 43.26%

Derivation
----------

With ``C`` the cell area after scan replacement, ``M`` the macro area, ``F``
the core area less the keep-out and ``t`` the tap area per row area, the rows
cover ``F - M - L``, where ``L`` (81,095 um2 here) is the area lost to the
macro halos and row ends. The target is

.. math::

   \frac{C + t (F - M - L) + M}{F} = 0.44,
   \qquad F = \frac{C + M (1 - t) - t L}{0.44 - t}.

With ``C`` = 938,645 um2, ``M`` = 1,951,247 um2 and ``t`` = 0.01677 this gives
``F`` = 6,747,605 um2. For a die of width ``1.3 H`` and height ``H``, a core
margin of about 10 um, and a keep-out of side ``s = sqrt(0.1 * 1.3 H^2)`` in
the southeast corner of the die,

.. math::

   F(H) = (1.3 H - 20.2)(H - 21.5) - (s - 10.1)(s - 10.9),

which reaches the target at ``H`` = 2418.8 um, so the die is
3144.4 x 2418.8 um and the keep-out 872.1 um on a side.

Result
------

The floorplan at that outline reads 44.02%:

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 3144.400 2418.800 ) um
   [INFO IFP-0101] Core BBox: ( 10.120 10.880 ) ( 3133.980 2407.200 ) um
   [INFO TAP-0005] Inserted 63089 tapcells.
   cells 938645 um2, taps 78937 um2 in 4711440 um2 of rows, macros 1951247 um2, core less keep-out 6743663 um2
   utilization 44.02%

``scripts/check_floorplan.py`` holds the floorplan to 44% within one point.
The whole-core figure that sign-off reports for the same floorplan is
39.7%, because it does not take out the keep-out.

A larger outline than the plan's 2.80 x 2.16 mm follows from the cell area,
which is about twice the plan's 0.45 mm2 of cells.

The RTL changed after that synthesis, and the outline did not. The floorplans
that followed read 44.55% (973,935 um2 of cells after scan replacement) and
44.40% (963,746 um2, 13,446 flops replaced, commit 4507989), inside the
check's tolerance.

With the time base of commit 6c9d27e the floorplan of the old outline read
45.66% in ``make ci``, outside the tolerance, so the outline was sized again
from that synthesis by the same relation, to 3206.8 x 2466.8 um with a
keep-out of 889.4 um. The keep-out's top then fell 0.03 um below a row, the
grid left out that row's lower rail over the keep-out, and the check of the
supply grid failed with PSM-0069 on the row's taps. Rows whose lower rail
would reach into the keep-out are now cut as well. The floorplan then reads
43.93% (7,019,326 um2 of core less keep-out) and every floorplan and grid
check passes.
