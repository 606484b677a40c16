Runs
====

One row per run that decided something. Timing is setup at SS (0.63 V, 100 C) in the
``func`` mode, with 5% derates and the specification's uncertainties. Runs before the
clock tree use ideal clocks and placement parasitics. Hold is judged only from the clock
tree on. A dash means the stage did not produce the figure.

==========  ==========  =============  ===========  ========  ===========  ========  =====  ============  =======
Run         Date        Stage reached  WNS (ps)     TNS (ns)  Hold (ps)    Overflow  DRC    Cell area     Cells
==========  ==========  =============  ===========  ========  ===========  ========  =====  ============  =======
place-1     2026-12-20  placement      -321         -1,746    --           0.098     --     11,829 um2    74,936
place-2     2026-12-20  placement      +4.5         0         --           0.098     --     12,936 um2    83,202
cts-1       2026-12-20  global route   -8.7         -0.115    -56.7 (FF)   0         --     --            86,653
route-1     2026-12-21  routing        -31.6        -4.889    +5.5 (FF)    0         0      --            98,288
signoff-1   2026-12-21  sign-off       -65.9        -6.922    +1.7         --        644    14,435 um2    98,288
eco-1       2026-12-21  ECO (failed)   -68.3        -7.034    -0.4         --        --     --            98,288
route-2     2026-12-21  routing        +26.3        0         +4.5 (FF)    0         0      --            98,818
signoff-2   2026-12-21  sign-off       +5.7         0         -3.2         --        0      14,447 um2    98,818
place-3     2026-12-21  placement      -284         --        --           --        --     --            86,923
cts-2       2026-12-21  tree           --           --        --           --        --     --            --
cts-3       2026-12-21  tree           +4.1         0         --           --        --     12,911 um2    82,433
cts-4       2026-12-21  tree           --           --        --           --        --     --            --
route-3     2026-12-21  routing        +19.5        0         +7.2 (FF)    0         0      --            86,985
signoff-3   2026-12-21  sign-off       +17.7        0         -6.8         --        0      13,508 um2    87,002
eco-3       2026-12-21  ECO            +17.7        0         +1.4         --        0      --            87,025
signoff-4   2026-12-21  sign-off       +17.7        0         +3.4         --        0      13,510 um2    87,025
==========  ==========  =============  ===========  ========  ===========  ========  =====  ============  =======

Overflow is the global placer's final overflow up to placement, and the global router's
after it. The rows of the tree-stage runs give the placement figures of their database;
their clock figures are in their records. DRC is the detailed router's own count; the slacks of route-1 and route-2 are from global
routing, before the detailed route. The figures of signoff-1 are the ``signoff`` command's
own on route-1's GDS: slacks from extracted parasitics over every mode and corner, and DRC
the deck's markers (in the windows it ran) in the rules it judges. Records:

* `place-1`_: first placement of the full RTL, failed on the scan enable.
* `place-2`_: placement of the full RTL at 800 MHz, met.
* `cts-1`_: scan chains, clock trunk and trees, timing repair and global route; the
  ``clk_core`` insertion and skew targets are missed.
* `route-1`_: the current RTL from synthesis, with region balance on the trunk, timing
  repair at SS and FF in both modes, and repair at global route, to the GDS.
* `signoff-1`_: the whole ``signoff run`` on route-1's GDS, recorded in
  ``runs/signoff.csv``; it fails on five checks.
* `eco-1`_: the ECO stage on route-1's routed database; its extraction reads what
  sign-off read, and its repair stops with an error.
* `route-2`_: synthesis to GDS again with the fixes that signoff-1 called for (pins,
  ties, slew and setup margins, the power grid, array names, the regional gates).
* `signoff-2`_: the whole ``signoff run`` on route-2's GDS, recorded in
  ``runs/signoff.csv``; hold on seven scan-input hops and the VDD drop at one SRAM fail.
* `place-3`_ and `cts-2`_: fences over the derived spans; the clock met its targets but
  setup failed by 284 ps (records from notes, the logs were lost with a machine).
* `cts-3`_: the current RTL and flow, unfenced, to the tree stage; the ``rxreturn`` tree
  missed insertion, skew and the port-register window.
* `cts-4`_: taps at the middle of each region's registers; every clock target met on
  placement parasitics.
* `route-3`_: the current RTL and flow from the tree stage to the GDS, with the ECO on the
  routed database; clocks within 350 and 80 ps once extracted.
* `signoff-3`_: the whole ``signoff run`` on route-3; FF hold at three input ports, one
  net's slew and the reset crossings in ``shift`` fail.
* `eco-3`_: the ECO again on route-3's routed database, with parasitics read before the
  SDC and a slew repair.
* `signoff-4`_: the whole ``signoff run`` on route-3 after eco-3: SIGNOFF PASS.

place-1
-------

The first placement of the full RTL (QUEUE_DEPTH 16, 74,352 cells at synthesis) missed
800 MHz by 321 ps, with 7,702 failing ``clk_core`` endpoints::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_rxparse.hold[0][763]_reg
    ...
    -320.91   slack (VIOLATED)

The functional SDC left ``scan_en`` free, so the scan-enable pins of all 15,191 scan
flops were timed at 800 MHz from the 500 ps port budget through a buffer tree. The plan
holds ``scan_en`` at 0 in ``func``, and the functional SDC now says so by case analysis.
Read again with that fix, the same database showed two real paths: 30 logic levels from
``u_return.draining_reg`` to ``fab_rd_data`` (-132 ps) and ``phy_rx_valid`` enabling 259
input flops through 17 buffers (-234 ps). Both closed after timing repair in the next run.

place-2
-------

Placement after the SDC fix and the RTL of 17:19, rebuilt from synthesis by ``make place``
with 4 threads (about 18 minutes).

=====================  =============================================
Figure                 Value
=====================  =============================================
cells at synthesis     84,589 (17,349 flops, 10 SRAMs)
core                   378.92 x 82.08 um, 52.0% at the floorplan
placed cells           83,202, 12,936 um2, utilization 56.0%
clk_core               WNS +4.5 ps, TNS 0
clk_txphy              WNS +193.9 ps
clk_rxphy              WNS +268.3 ps
clk_ring               WNS +4,881.5 ps
threshold voltages     22,702 LVT, 57,695 RVT, 2,805 SLVT (3.4%)
=====================  =============================================

The flow check passed in both modes, the floorplan check passed with the scan chains
listed as pending (they are not stitched yet), and ``signoff run --early`` on the placed
database passed lock, placement, exceptions, constrained and sdc (SIGNOFF PARTIAL). The
six faulty inputs of ``make flow-faults`` were each caught.

The cell count is well above the plan's estimate of 48,000. On the same RTL a queue of 12
entries gives 82,449 cells and 16,951 flops, against 84,589 and 17,349 at 16, so the queue
depth does not bring the count near the estimate. We keep the planned 16 entries. Most of
the flops are in the RX parser's hold buffer, the two FIFOs, the ingress queue and the
packer's output queue, and the count is high mainly because the 256-bit datapath maps to
many small cells. The cell area, 12,936 um2, is 36% above the plan's 9,500 um2 estimate,
so the core grew from 328 to 379 um in length at the same height.

.. image:: place-2.png
   :width: 100%

Not checked in this run: hold, any corner but SS, the clock tree, routing and the scan
chains.

cts-1
-----

The first pass from the placed database of place-2 (RTL of 17:19) through
scan stitching, the ``clk_core`` trunk with its four regional gates, the trees below them
and for the other clocks, setup and hold repair at SS in ``func`` mode, and global
routing, with 4 threads. Hold at FF and in ``shift`` mode was measured, not repaired.

The scan flops were stitched into 16 chains by clock, by placement order. The trunk runs
along the band between the south SRAMs and the replay SRAMs, with a tap and a regional gate
at the centre of each region. After the trees, setup missed by 103 ps and hold by 150 ps,
and repair inserted 2,421 hold buffers::

    After the tree: setup WNS -103.4 ps TNS -36383.7 ps, hold WNS -150.1 ps TNS -26040.3 ps
    After setup repair: setup WNS 0.3 ps TNS 0.0 ps, hold WNS -150.1 ps TNS -26039.4 ps
    After hold repair: setup WNS 0.3 ps TNS 0.0 ps, hold WNS 15.0 ps TNS 0.0 ps
    Global route: setup WNS -8.7 ps TNS -114.7 ps, hold WNS 2.3 ps TNS 0.0 ps

Global routing on M2 to M7 ended with no overflow (23.5% of the resources used, M2 the
fullest at 45%) and no antenna violation. At global route, hold at FF misses by 56.7 ps in
``func`` (TNS -21.8 ns) and by 6.2 ps in ``shift``, because this pass repaired hold at SS
only: repairing all four mode and corner combinations in one session broke the port budgets
or ran past 15 minutes, so the next pass repairs FF hold in a session of its own.

The per-region clock report (``make clock-report``, SS, placement parasitics) misses both
``clk_core`` targets, while the PHY clocks and the gating share meet theirs::

    group                       sinks      min      max     mean    skew
    clk_core                    14408    284.3    462.6    348.8   178.3
    clk_core gated sched         1867    284.3    384.4    290.2   100.1
    clk_core gated rxreturn      4904    380.1    462.6    405.4    82.5
    clk_txphy                     284    160.9    190.5    167.6    29.6
    clk_rxphy                    2344    189.7    200.5    194.2    10.8
    FAIL insertion/clk_core: 462.6 ps, limit 350 ps
    FAIL skew/clk_core: 178.3 ps, limit 80 ps
    PASS gating: 14150 of 14392 clk_core flops behind a regional gate, 98.3%, target 85%

The rxreturn region, at the east end, is the latest, and the sched region the earliest,
so the spread is mostly trunk and tree depth rather than skew inside a region. The trees
below the txframe and rxreturn gates are five levels deep against the plan's three.

.. image:: cts-1.png
   :width: 100%

Not checked in this run: extracted parasitics, detailed routing, DRC, and sign-off timing.

route-1
-------

The first pass of the RTL of commit ``723e432`` (the RTL freeze) from synthesis to the
routed database, rebuilt by ``make`` with 8 threads (detailed routing 10).

=====================  =============================================
Figure                 Value
=====================  =============================================
cells at synthesis     85,780 (17,599 flops, 4 clock gates, 10 SRAMs)
placed cells           84,688, 13,176 um2, utilization 56.2%
placement              ``clk_core`` WNS +3.0 ps, ``clk_rxphy`` +11.4 ps (ideal clocks)
scan chains            16, by clock, 17,604 flops
cells at global route  98,288, SLVT 3.8% (``make cell-report``)
=====================  =============================================

The clock tree stage changed in three ways after the cts-1 report, each checked on the
tree database with ``make clock-report`` at SS:

* Region balance. Pad buffers ahead of each earlier region's tap buffer bring the four
  regions' mean arrivals within 9 ps of the latest (rxreturn, 404 ps). ``clk_core`` skew
  fell from 178.3 to 123.1 ps.
* Each SRAM has a leaf buffer of its own. The tag SRAM had hung on a leaf 59 um away, whose
  199 ps edge was the worst clock slew; the worst fell to 117 ps and the skew to 64.7 ps.
* Registers more than 40 um from their leaf buffer move to a buffer beside them (17
  registers on 8 leaves). The worst clock slew fell to 53.2 ps at SS.

One experiment was rejected: sink clusters of 60 within 80 um, in place of 40 within 60 um,
took one level off the largest trees but made the rxreturn region later (mean 413 against
404 ps), so the insertion would have grown.

The clock report on the global-route database (placement parasitics) now misses only the
insertion target at SS::

    group                       sinks      min      max     mean    skew  max slew  depth
    clk_core                    14657    377.3    449.0    403.8    71.8      53.2      5
    clk_txphy                     284    158.8    169.2    163.9    10.4      36.9      3
    clk_rxphy                    2344    190.9    200.8    195.0     9.9      35.2      4
    clk_ring                      330    177.7    207.9    197.0    30.2      38.9      3
    FAIL insertion/clk_core: 449.0 ps, limit 350 ps
    PASS skew/clk_core: 71.8 ps, limit 80 ps
    PASS gating: 14399 of 14641 clk_core flops behind a regional gate, 98.3%, target 85%

At FF the same report passes (insertion 291.7 ps, skew 61.1 ps). The insertion is set by
the trunk (about 130 ps to each gate) and trees of three to five levels; the earlier
regions are padded to the latest, so the mean is 404 ps everywhere.

Timing repair now loads SS and FF as two corners of one mode, which keeps the port budgets
per corner, and repairs setup, then hold with a 15 ps margin. A second session repairs the
scan paths' hold in ``shift`` mode::

    After the tree: setup WNS -87.7 ps TNS -31721.8 ps, hold WNS -67.2 ps TNS -31180.4 ps
    After hold repair: setup WNS 0.1 ps TNS 0.0 ps, hold WNS 15.0 ps TNS 0.0 ps
    Placed: setup WNS 1.1 ps TNS 0.0 ps, hold WNS 11.3 ps TNS 0.0 ps
    shift, after hold repair: hold WNS 15.0 ps

This took 11,603 hold buffers in ``func`` and 190 in ``shift``, against 2,421 at SS alone
in cts-1. Of the 11,793 buffers in the database, 7,105 feed only scan inputs: the
functional mode times each SI pin's hold too, and at FF a direct QN to SI hop with 10 ps
of uncertainty and the 15 ps margin needs one. The rest are mostly on SRAM inputs at FF.

Global routing had no overflow (24.0% of the resources, 756,876 um of wire), but setup
missed by 62.8 ps on the ``phy_rx_valid`` enable tree, where placement had estimated a
145 ps wire short. Repair on global-route parasitics, with an incremental route, left::

    Global route: setup WNS -62.8 ps TNS -2828.3 ps, hold WNS -3.5 ps TNS -5.5 ps
    After repair: setup WNS -31.6 ps TNS -4888.6 ps, hold WNS 5.5 ps TNS 0.0 ps

The worst path is the read return's 30 levels from ``u_return`` to ``fab_rd_data`` behind
two long wires (150 and 102 ps); the 710 hold buffers of this repair added to the setup
TNS.

A netlist written from this database, with the nets renamed as the final stage now
does, passed the scan shift simulation (``scripts/scan_shift_sim.py``)::

    SCAN SHIFT PASS: 16 chains, 17587 stages

Without the renaming it did not read: the tree stage names each trunk pad buffer like its
output net.

Detailed routing with 10 threads took 35 minutes for its first iteration (35,574
violations, 31 GB) and 34 and 20 minutes for the next two (5,396 and 4,127). From the
eighth iteration on, 93 violations stayed, all of them Rect Only on M4 to M6 and all on the
``clk_core`` trunk nets::

    [INFO DRT-0199]   Number of violations = 93.
    Viol/Layer          M4     M5     M6
    Rect Only           12     78      3

The trunk's non-default rule doubled the wire width, and the joints and vias of a
double-width wire are not rectangles, which these layers forbid. With some 50 iterations
of nearly three minutes each left, the run was stopped in its eleventh iteration. Detailed
routing was started again from the same global route, with the trunk at double spacing
and normal width, and 14 threads.

The second detailed route ended clean in seven iterations, 80 minutes with 14 threads and
33 GB at the peak::

    [INFO DRT-0199]   Number of violations = 35349.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 5218.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 3976.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 99.        (iteration 3)
    [INFO DRT-0199]   Number of violations = 6.         (iterations 4 and 5)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 6)
    Total wire length = 597734 um.
    Total number of vias = 1039866.
    [INFO ANT-0002] Found 0 net violations.

The first fill of the routed database stopped (DPL-0050): the final stage offered only
LVT fillers, and each threshold voltage's rows take their own. It now offers all three.

The final stage (``make gds ECO=0``, without the ECO stage) then placed 410,673 fillers,
wrote the final database, DEF and netlist, and streamed the GDS (153 MB; the SRAMs stay
empty cells, as the kit gives them no layout). The cell report on the final database
passes (98,288 cells, SLVT 3.8%).

.. image:: route-1.png
   :width: 100%

A first clock report on the final database read the insertion as met (342.6 ps) and the
skew as missed (129.9 ps). Those figures were wrong: ``extract_parasitics`` does not hand
its result to the timer, so that report timed the clock without its wires. The report now
writes the extracted SPEF and reads it back (``flow/parasitics.tcl``, with the kit's via
resistances). Run again on the same database, at SS::

    group                       sinks      min      max     mean    skew  max slew  depth
    clk_core                    14657    378.5    457.4    412.3    78.9      55.3      5
    clk_core gated ingress       2335    397.7    448.1    409.7    50.4      48.1      4
    clk_core gated sched         1867    412.4    457.4    426.3    45.0      49.4      3
    clk_core gated txframe       5060    408.2    439.6    419.4    31.4      51.9      5
    clk_core gated rxreturn      5153    378.5    438.6    400.7    60.1      55.3      5
    FAIL insertion/clk_core: 457.4 ps, limit 350 ps
    PASS skew/clk_core: 78.9 ps, limit 80 ps

and at FF (``CLOCK REPORT PASS (FF)``: insertion 293.3 ps, skew 51.2 ps). The placement
estimate of the tree stage (404.2 ps for the latest region's mean) was close to the
extracted 400.7 ps for the unpadded region; the padded regions came out 10 to 20 ps later
than estimated. The insertion is long because the latest region, ``rxreturn``, spreads its
5,153 registers over 192 by 58 um, which takes five buffer levels below its gate, and the
other regions are padded to it.

The eco stage read its extraction the same way, and now reads the SPEF back as well.

The floorplan and scan check passes on the final database (``FLOORPLAN_PENDING=``) once
its chain search goes through the port and hold buffers; on the placed database, which
has no chains, it fails as it should::

    PASS scan/chains: 16 chains
    FLOORPLAN CHECK PASS (0 pending)

The scan shift simulation of the final netlist (``make scan-sim``) passes::

    SCAN SHIFT PASS: 16 chains, 17587 stages

Not run on route-1: the ECO stage.

signoff-1
---------

The whole ``signoff run signoff/elara_mc.toml --record`` (signoff 1.6d) on route-1's final
database, netlist and GDS took 63 minutes and ended::

    SIGNOFF FAIL elara_mc (not signed off): 22 passed; failed: rtl, ir, drc, slack,
    electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

Passed: lock, size, structure, design, placement, bench, coverage, equiv, crossings,
gatesim (24 of 24 runs on the synthesized and the final netlist), grid, lvs (the kit has
no LVS deck: wiring traced to the cells' pins), macros, parasitics, routing, corners and
power (84.61 mW in the workload run). The failures, each with its cause as read from the
reports:

* drc: 324 M5.W.3 and 320 M7.W.3 markers ("width may not be an even integer multiple of
  its minimum width"), all on the pins of the top edge, which the floorplan stage drew two
  minimum widths wide. The deck ran on 71 of the die's 351 windows. The floorplan stage now
  draws them three wide.
* electrical: 107 pins over the 320 ps slew limit at SS. Twelve are the data and set pins
  of the four reset synchronizers, all on one TIEHIx1 across the die (9.75 ns); the rest
  are data pins 20 to 65 ps over, repaired on estimated wires with no margin. The chain
  stage now gives every tie load its own tie cell (``repair_tie_fanout``), and electrical
  repair keeps 20% of the slew limit and 10% of the capacitance limit in hand.
* slack: setup -65.9 ps in ``func`` at SS, ``phy_rx_valid`` through its 240-load enable
  tree to ``u_rxfifo.input_data[13]_reg`` (two buffers of 191 and 163 ps behind long
  wires); 344 of 35,930 endpoints miss, -6.92 ns in all. Hold passes everywhere, by
  1.7 ps at the worst. Global route had read this path at -5.4 ps; the repair there now
  keeps a 30 ps setup margin.
* ir: static drop 10.6% on VDD (74.4 mV, at ``u_staging.u_data_0``, the west edge) and
  3.5% on VSS (24.7 mV, at ``u_staging.u_data_2``), against 3%. With one feed point under
  each bump, the mean VDD drop is already 27.7 mV, and the west corner, 25 um from the
  first VDD column, holds five SRAMs.
* rtl: the final netlist against the RTL: 2 of 608 outputs (``fab_rd_status``), 4,306 of
  17,363 registers' next states and 14 SRAM address inputs differ, and 264 registers of the
  RTL and 257 of the netlist found no partner. The unpaired registers are named apart by
  the two sides: registers behind an output port of a unit (``status_unknown_responses``
  at the top in the RTL, ``u_return.status_unknown_responses`` in the netlist), 210 bits
  of the ingress hazard matrix (``hazard[6][4]`` in the RTL, ``hazard[0][100]_reg`` in the
  netlist), and two flops that synthesis left unnamed. The differing next states are
  those that read unpaired registers. The bench passes on the final netlist (gatesim), and
  equiv (synthesized against final netlist) passes; the cause is not proved, and the check
  stays failed.

Open: mutants, 25 of 30 (``signoff/pending``).

eco-1
-----

The ECO stage (``flow/eco.tcl``, run by hand on route-1's ``11_route.odb`` with 6
threads) extracted the routed database and read the SPEF back. Its slacks at the two
corners are within 3 ps of sign-off's::

    Routed: setup WNS -68.3 ps TNS -7033.5 ps, hold WNS -0.4 ps TNS -0.5 ps

The setup repair then stopped in its first pass::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place10837/Y'
    and net 'net10837' at grid (99465, 54435): found route to 1 pins, expected 5

A second try with a full global route ahead of ``global_route -start_incremental``, and a
third with ``repair_timing -skip_buffering``, stopped with the same error, so neither
change was kept. The routed database has wires but the repair asks the global router for
a net's tree, which it does not have for a detailed-routed net. The ECO stage stays
unusable on a routed database until that is solved; none of route-1's figures comes from
it.

route-2
-------

The frozen RTL from synthesis to GDS again (``make gds ECO=0 THREADS=8 ROUTE_THREADS=14``
at commit ``9047e52``, with the core width still derived from the synthesized area), with
the changes that signoff-1 called for:

* synthesis maps arrays to flops word by word (the hazard matrix keeps ``[i][j]``): 85,743
  cells, 17,597 flops, no unnamed flop;
* pins three minimum widths wide; the derived core came out 383.13 um wide, 0.27 um
  narrower than the outline of the RTL freeze, since synthesis had changed (the Makefile
  now pins 383.40 um, from commit ``14921a9``);
* M8 straps every 5 um and M7 every 5.4 um for each rail;
* one tie cell per tie load (402 TIEHIx1 and 30 TIELOx1), and 20% slew and 10%
  capacitance margins in electrical repair;
* regional gates ICGx8DC, the branch buffer driving each tap with no second buffer,
  the trunk at double spacing from the tree stage, pad nets named apart;
* a 30 ps setup margin in the repair at global route.

Placement: 84,299 cells, 13,134.7 um2, 56.1%, +3.9 ps with ideal clocks, SLVT 4.0%. The
tree stage balanced the regions on placement estimates at 390.6 to 396.3 ps (rxreturn,
unpadded, 393.7 ps; 11 ps earlier than in route-1). Timing repair after the tree
(12,001 hold buffers in ``func``, 141 in ``shift``) and at global route::

    After the tree: setup WNS -59.8 ps TNS -11035.6 ps, hold WNS -77.6 ps TNS -36191.4 ps
    Placed: setup WNS 5.5 ps TNS 0.0 ps, hold WNS 6.4 ps TNS 0.0 ps
    Global route: setup WNS -60.5 ps TNS -2963.6 ps, hold WNS -32.2 ps TNS -51.5 ps
    After repair: setup WNS 26.3 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps

Global routing had no overflow (24.3%, 753,782 um). Detailed routing with 14 threads took
72 minutes and 33.8 GB at the peak, clean in eight iterations::

    [INFO DRT-0199]   Number of violations = 34661.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 5117.
    [INFO DRT-0199]   Number of violations = 3774.
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0199]   Number of violations = 5.       (iterations 4 to 6: 5, 4, 4)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 7)
    Total wire length = 593790 um.
    Total number of vias = 1035831.
    [INFO ANT-0002] Found 0 net violations.

The final stage placed 409,389 fillers; the GDS is 152 MB.

.. image:: route-2.png
   :width: 100%

The project's own checks on the final database: cell report PASS (98,818 cells, SLVT
3.6%), floorplan and scan check PASS (0 pending), and the clock report, extracted and read
back::

    SS  clk_core                    14655    346.5    428.9    382.6    82.5      62.9      5
    SS  clk_core gated rxreturn      5151    346.5    428.9    369.9    82.5      62.9      5
    SS  FAIL insertion/clk_core: 428.9 ps, limit 350 ps
    SS  FAIL skew/clk_core: 82.5 ps, limit 80 ps
    FF  PASS insertion/clk_core: 301.9 ps, limit 350 ps
    FF  FAIL skew/clk_core: 80.5 ps, limit 80 ps

The insertion fell by 28.5 ps at SS, and the region means lie within 32 ps of each other,
but the skew is now set inside ``rxreturn`` alone (82.5 ps from its nearest to its
farthest register): the region's registers spread over 192 by 58 um. The PHY clocks pass
(``clk_txphy`` 161.3 and 26.2 ps, ``clk_rxphy`` 187.3 and 12.7 ps at SS), the gating share
is 98.3%, and the worst clock-pin slew is 62.9 ps at SS.

The scan shift simulation of the final netlist passes::

    SCAN SHIFT PASS: 16 chains, 17585 stages

signoff-2
---------

The whole ``signoff run signoff/elara_mc.toml --record`` on route-2's final database,
netlist and GDS took 51 minutes and ended::

    SIGNOFF FAIL elara_mc (not signed off): 22 passed; failed: rtl, ir, drc, slack,
    electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults,
    record
    figures: ... synth_cells=85733 die_area_um2=32457 core_area_um2=31447
    cell_area_um2=14447 wire_length_um=5.9379e+05 power_mw=84.512 period_ns=1.25
    setup_slack_ns=0.005741 hold_slack_ns=-0.003247 ...

Each of signoff-1's failures is gone: DRC has no marker in a judged rule, slew and
capacitance pass, setup passes at every corner of both modes (+5.7 ps), VSS drop passes,
and the comparison with the RTL passes (16 of 54,625 points rest on 20,000 random cycles,
all in the hazard matrix). The drc, electrical and rtl checks are still counted failed,
because their only items were signoff-1's pending rows, which the run found with nothing
under them::

    fail pending/rule/M5.W.3: nothing fails under the pending row elara_mc:drc:rule/M5.W.3: remove the row

Those rows are removed. What still fails:

* slack, hold: -3.2 ps at SS (``fab_rd_src[1]_reg/QN`` to ``u_txfifo.storage[1][12]_reg/SI``,
  one endpoint) and -1.5 ps at FF (``u_tags.speculative[30]_reg/QN`` to
  ``u_txframe.a_data[51]_reg/SI``, six endpoints, -6.5 ps in all), the same in ``func``
  and ``shift``: direct scan-input hops that the flow repaired with a 15 ps margin on
  global-route parasitics.
* ir, VDD: 3.219% (22.5 mV) at ``u_staging.u_data_0`` on the west edge, against 3%
  (74.4 mV in signoff-1).

Passed: lock, size, design, placement, structure, bench, grid, coverage, equiv, crossings,
gatesim (24 of 24), lvs, power (84.51 mW), macros, parasitics, corners, routing,
constrained, exceptions, clocks, sdc and goals. Open: mutants, 25 of 30.


Runs on route-2's database and on the fenced placement
------------------------------------------------------

The four runs below were made on a build machine that was replaced before their records
were written, and their logs and databases went with it. Their figures are taken from the
notes made at the time, and no picture or report excerpt survives.

eco-2
~~~~~

The ECO stage was tried again on route-2's ``11_route.odb``. Extraction in a session
rewrote the routed wires of the database it ran on (route-2's wires came back in other
shapes on M2 to M6), so a session that extracts now never writes the database that goes on
to fill and the GDS (``flow/parasitics.tcl``). A detailed route of the whole block inside
the ECO took more memory than a share of the machine while the other runs went on. The
stage was rewritten as three sessions (plan, edit, check), with swaps of threshold voltage
first, since a swap leaves every wire in place, and delay cells only for what the swaps
leave. That version had not completed on a routed database when the machine was replaced.

place-3
~~~~~~~

Placement of the current RTL (``QUEUE_DEPTH`` 12) with a fence for each region over its
derived span, to hold each region's registers within it. Every cell joined the group of its
region. The fenced placement was by wire length and density alone, because the placer's
timing mode adds buffers that join no group.

===============================  ===============  ==============
Figure                           place-2          place-3
===============================  ===============  ==============
setup WNS after repair           +4.5 ps          -284 ps
setup WNS before repair          --               -1,083 ps
failing endpoints                0                1,149
cells                            83,202           86,923
utilization                      --               58.5%
SLVT share                       --               5.3%
===============================  ===============  ==============

The paths between regions became too long to repair. A second fenced placement with timing
weights came to -278 ps. The fences are kept in ``flow/place.tcl`` but switched off. Two
causes were mixed in this run and not separated: the fences themselves and the placement
without the timing mode. The fences were created with the database's default region type,
which the placer treats as inclusive.

cts-2
~~~~~

The new trees below the regional gates (``flow/cts.tcl``: spine, mid and leaf buffers
built by script, three LVT levels, SRAM clock pins one level up) on place-3's fenced
database, with placement parasitics:

=============  ==========  ========  ========
Clock          Corner      Max (ps)  Skew (ps)
=============  ==========  ========  ========
``clk_core``   SS          320.3     42.5
``clk_core``   FF          206.0     32.7
``clk_txphy``  SS          214.3     30.5
``clk_rxphy``  SS          231.4     11.0
=============  ==========  ========  ========

The gating share was 98.3%. These figures hold only with the registers inside their spans,
which the flow no longer makes. The port-register offsets noted at the time (-16.5 to
+6.4 ps) came from a working copy of the clock report, since the committed report then
called a procedure that it did not define.

chains-1
~~~~~~~~

Scan chains stitched after the tree on cts-2's database, followed by the timing repair in
``func``. A scan hop between two flops of one clock leaf had 10 to 17 ps of hold slack at
FF, so the 15 ps hold margin of route-2 buffered about one hop in ten. The margin was set
to 10 ps, and the ECO is meant to close the rest on extracted parasitics.

cts-3
-----

The current RTL and flow at commit ``134cda2`` from synthesis (``make signoff
SIGNOFF_FLAGS=--record THREADS=8 ROUTE_THREADS=14`` in a clean clone), unfenced, with the
three-level trees below gates at the centres of the derived spans. Synthesis gave 83,617
cells, and placement met timing with ideal clocks::

    all        wns 4.1 ps  tns 0.0 ps
    cells 82433  cell area 12910.9 um2  macro area 4494.3 um2  core 31469.5 um2  utilization 55.3%
    flavours LVT 22571  RVT 57063  SLVT 2799 (3.4% SLVT)

The clock report of the tree stage (``7_cts.odb``, placement parasitics, SS) missed the
insertion, skew and port-register targets, all in ``rxreturn``::

    clk_core                    14309    303.2    402.4    331.5    99.2      48.4      3
    clk_core rxreturn            5163    303.2    402.4    333.9    99.2      42.1      3
    rxreturn      5163    67.39   371.68     1.35    82.89  304.29   81.54
    rxreturn          134.3        166.3        402.4         32.0        236.2
    FAIL port/clk_core: 665 registers within -25.9 and +66.7 ps of the mean, window 62.5 ps

The ``rxreturn`` registers span x = 67 to 372 um, and the gate sat at x = 316.6 um, the
centre of the region's span. The port registers of ``fab_rd`` and ``fab_wr_done`` were
placed at x = 96 to 125 um, toward the read tag SRAM in sched that the read return looks
up, about 250 um from their pins and from the gate. With only three spine buffers the
gate drove a 117 um wire to the west spine (45 ps), and the west mid buffers sat 89 um
further on. The run was stopped in its timing stage to give the machine to route-3, since
its tree could not meet the targets.

.. image:: cts-3.png
   :width: 100%

The picture shows the cause: the ``rxreturn`` cells (pink) reach into ``txframe`` as far
as the sched region, and the gate diamond of ``rxreturn`` sits far east of them.

cts-4
-----

The tree stage alone on cts-3's placement, with each tap at the middle of its region's
gated registers (5th to 95th percentile of x) and a spine buffer for every 80 um of the
region's registers. Placement parasitics, SS:

=============================  ==========  ==========
Figure                         cts-3       cts-4
=============================  ==========  ==========
``clk_core`` insertion         402.4 ps    343.4 ps
``clk_core`` skew              99.2 ps     61.2 ps
``rxreturn`` below its gate    236.2 ps    201.6 ps
port registers from the mean   +66.7 ps    +36.2 ps
``rxreturn`` tap x             315.8 um    233.9 um
``rxreturn`` spines            3           4
=============================  ==========  ==========

Every target of the clock report passed (``CLOCK REPORT PASS (SS)``). The insertion
leaves 6.6 ps, less than the 10 to 20 ps by which padded regions came out later once
extracted in route-1 and route-2, so the extracted figures of route-3 decide. The change
went into ``flow/cts.tcl`` at commit ``b48a262``.

route-3
-------

The current RTL and flow at commit ``b48a262``, in a clean clone, by ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 ROUTE_THREADS=14``. The stages up to placement were
taken from cts-3's build folder, whose inputs were the same in content (the stages are
stamped by content), so the run started at the tree stage.

The tree stage gave the same figures as cts-4. Scan chains were then stitched along the
trees: of 17,223 scan hops, 635 run between leaves, and 22 of them got a delay cell at the
crossing (21 ``HB1xp67``, one ``HB4xp67``). Timing repair after the tree::

    After the tree: setup WNS -48.6 ps TNS -10685.4 ps, hold WNS -36.4 ps TNS -12275.0 ps
    After setup repair: setup WNS 3.0 ps TNS 0.0 ps, hold WNS -36.4 ps TNS -12275.0 ps
    Hold buffers: 3 on scan inputs, 91 on SRAM inputs, 2430 functional; 22 delay cells from the chain stage
    Placed: setup WNS 6.8 ps TNS 0.0 ps, hold WNS 1.4 ps TNS 0.0 ps

The ``shift`` session added 59 more hold buffers (12 on scan inputs in all). Against
route-2, which took 12,001 hold buffers in ``func``, 7,105 of them feeding only scan
inputs, the chains that follow the tree leave almost no scan hop to repair.

===========================  ===========  ===========
Hold buffers after the tree  route-2      route-3
===========================  ===========  ===========
scan inputs only             7,105        12
SRAM inputs                  --           91
functional                   --           2,486
all                          12,142       2,589
===========================  ===========  ===========

Global routing had no overflow (23.2% of the resources, 718,785 um), and the repair at
global route ended with setup +19.5 ps and hold +7.2 ps (86,985 cells)::

    Global route: setup WNS 2.1 ps TNS 0.0 ps, hold WNS -3.4 ps TNS -4.7 ps
    After repair: setup WNS 19.5 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps

Detailed routing with 14 threads took 44 minutes and 32.3 GB at the peak, clean in six
iterations, with no antenna violation::

    [INFO DRT-0199]   Number of violations = 33787.
    [INFO DRT-0199]   Number of violations = 4409.
    [INFO DRT-0199]   Number of violations = 3363.
    [INFO DRT-0199]   Number of violations = 110.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 571622 um.
    Total number of vias = 974175.

The ECO stage ran on the routed database as the default stage before fill. Its plan
extracted the routed database and read hold at -2.3 ps in both modes (five endpoints,
-5.1 ps in all), on the packer's queue registers. Slowing 21 launching flops and buffers
by one threshold voltage (LVT to RVT) cleared them without touching a wire, so no delay
cell and no new routing was needed::

    Routed, func: setup WNS 17.7 ps TNS 0.0 ps, hold WNS -2.3 ps TNS -5.1 ps
    ECO: 21 swaps and 0 delay cells in func, 21 edits in all, 0 endpoints still under the margin
    After the ECO, func: setup WNS 17.7 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
    ECO CHECK PASS (func)

The swaps change only implant layers, so the database that goes to fill keeps route-3's
clean wiring. No session that extracts writes a database: the plan and the check extract
in sessions of their own, and the edit session reads the untouched routed database.

signoff-3
---------

The whole ``signoff run signoff/elara_mc.toml --record`` on route-3's final database,
netlist and GDS (the first ECO, 21 swaps), as the ``make signoff`` of route-3 ran it. It
took 44 minutes and ended::

    SIGNOFF FAIL elara_mc (not signed off): 23 passed; failed: crossings, ir, electrical;
    open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=83607 die_area_um2=32480 core_area_um2=31469 cell_area_um2=13508
    wire_length_um=5.681e+05 power_mw=83.753 period_ns=1.25 setup_slack_ns=0.017711
    hold_slack_ns=-0.006781 ...

Static drop now passes on both rails, VDD 2.34% (16.4 mV at ``u_staging.u_data_0``,
22.5 mV in signoff-2) and VSS 1.31%, with the M9 straps at 2.0 um and the denser M5
straps over the staging SRAMs; the ir check failed only because its pending row had
nothing left under it. The clocks check passed every item, with the port registers of
``clk_core`` at most 25.8 ps from the mean at SS (62.5 ps allowed). Setup passed at
+17.7 ps. What failed:

* slack, hold at FF in both modes: ``fab_cancel_valid`` to ``u_ingress.cancel_valid_reg/D``
  at -6.8 ps, three input-port endpoints in all. The ECO had read these at +5 to +8 ps,
  because it read the SDC before the parasitics, and the SDC's port budgets then counted
  from a register chosen without wires, 14.7 ps later at FF than sign-off's reference.
* electrical, slew at SS: the 49 loads of ``net9981`` (driver ``place9981``, a
  ``BUFx5``) at up to 327.8 ps against 320. The ECO checked no slew.
* crossings in ``shift``: the reset inputs into their synchronizers, which no
  ``[[crossing]]`` entry listed for that mode. They had not shown before because
  ``scan_en`` was held by case analysis in ``shift`` too.

All three are fixed at commit ``775cb5c``: the ECO reads the parasitics first and repairs
slew with a buffer ladder, and ``signoff/elara_mc.toml`` lists the reset crossings in
``shift``. The IR and hold rows left ``signoff/pending``.

eco-3
-----

The ECO stage of commit ``775cb5c`` on route-3's routed database, by ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 ROUTE_THREADS=14`` in a clean clone of that commit. The
clone's build folder was given route-3's stages up to detailed routing, whose inputs are
the same in content at ``775cb5c``, so make reran nothing before the ECO.

With the parasitics read before the SDC, the plan saw the input-port hold misses that
sign-off had found, at -10.4 ps (sign-off read -6.8 ps). It grew the buffer of the slow
net by three steps, slowed 44 cells by one threshold voltage, and put 23 delay cells in
front of endpoints that the swaps could not clear (3 in ``func``, 20 more in ``shift``,
most on scan enables)::

    Routed, func: setup WNS 17.7 ps TNS 0.0 ps, hold WNS -10.4 ps TNS -33.0 ps
    ECO: place9981 from BUFx5_ASAP7_75t_L to BUFx8_ASAP7_75t_L, worst slew on its net 296.7 ps against 320.0 ps
    ECO: 1 resized buffers, 44 swaps and 3 delay cells in func, 48 edits in all, 6 endpoints still under the margin
    ECO: 0 resized buffers, 0 swaps and 20 delay cells in shift, 68 edits in all, 17 endpoints still under the margin

The edit session legalized the 24 new and resized cells with every other cell locked,
destroyed the wires of the 29 nets whose pins changed, and routed them with 14 threads in
19 minutes (33.5 GB at the peak), ending with no violation. The check sessions then
extracted the result::

    After the ECO, func: setup WNS 17.7 ps TNS 0.0 ps, hold WNS 2.9 ps TNS 0.0 ps
    After the ECO, shift: setup WNS 1817.8 ps TNS 0.0 ps, hold WNS 1.4 ps TNS 0.0 ps
    ECO CHECK PASS (func)
    ECO CHECK PASS (shift)

No session that extracts wrote a database, and sign-off's DRC and routing checks of the
GDS that followed passed. That ``make signoff`` took 1 hour 57 minutes from the ECO to its
last check (17:03 to 19:00), 44 minutes of it in the ``signoff`` command, and ended with
exit status 0: the sign-off and every project check it runs passed. The project's checks
on the final database, as it and the make targets run beside it reported them:

* clock report at SS, FF and TT: ``CLOCK REPORT PASS``, ``clk_core`` 336.2 ps and
  69.1 ps at SS, 213.8 ps and 43.0 ps at FF, worst clock-pin slew 54.5 ps at TT, gating
  98.3% (``runs/clock_report.*.txt``);
* gate enables in both modes at SS and FF: ``GATE ENABLES PASS``, worst setup +692.0 ps
  and worst hold +141.8 ps (``runs/gate_enables.txt``);
* scan shift simulation: ``SCAN SHIFT PASS: 16 chains, 17239 stages``;
* cell report: 87,025 cells, 2,728 hold buffers, 812 clock buffers, SLVT 3.4%,
  ``CELL REPORT PASS``;
* floorplan and scan check: ``FLOORPLAN CHECK PASS (0 pending)``;
* reset simulation: ``RESET SIM PASS``;
* hand-off views (``make views``): every view built and read back, ``GDS CHECK PASS``,
  ``VIEWS CHECK PASS`` for both netlists and for the timing views.

The ECO check's new slew count was run once on route-3's database from the first ECO,
which sign-off had failed, and failed it as it should::

    After the ECO, func: setup WNS 17.7 ps TNS 0.0 ps, hold WNS -8.9 ps TNS -23.8 ps
    ECO CHECK FAIL (func): 0 setup and 3 hold endpoints under 0 ps, 14 pins over their slew limit

The check prints its verdict, but a failed check does not stop the stage, so the sign-off
that follows is what stops a bad database.

.. image:: route-3.png
   :width: 100%

signoff-4
---------

The whole ``signoff run signoff/elara_mc.toml --record`` on route-3's final database after
eco-3, as that ``make signoff`` ran it. It took 44 minutes and ended::

    SIGNOFF PASS elara_mc: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record
    figures: bench_tx_mbps=25600 bench_rx_mbps=25600 bench_tx_line_mbps=14073
    bench_rx_line_mbps=13987 bench_cycles=19168 synth_cells=83607 die_area_um2=32480
    core_area_um2=31469 cell_area_um2=13510 wire_length_um=5.6811e+05 power_mw=83.753
    period_ns=1.25 setup_slack_ns=0.017709 hold_slack_ns=0.003424 ...

Setup passed by 17.7 ps and hold by 3.4 ps over every mode and corner, the worst slew
was 285.2 ps against 320, the static drop 2.34% on VDD and 1.31% on VSS, and mutants 27 of
30 (26 by the design's own bench alone) and 18 of 20. Of the checks that were not
applicable, lock was skipped because a clone outside the project has no locked limits to
compare; ``signoff lock`` in the project itself passed (``LOCK PASS``). The notes that
qualify the pass: the timing of paths through the SRAMs, their power and the static drop
rest on the kit's typical-only SRAM views; the DRC deck ran on 71 of 351 windows and
leaves 18 rules that stock blocks break unjudged; there is no LVS deck, so the GDS's wiring
was traced to the cells' pins; and the comparison with the RTL rests on 20,000 random
cycles for 12 of 53,586 points in the hazard matrix.
