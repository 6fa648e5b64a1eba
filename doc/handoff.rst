Hand-off views
==============

Chip integration receives ``trona_dpd`` and its partition ``dpd_phase`` as the files below,
written by ``make handoff`` into ``build/handoff/trona_dpd`` and ``build/handoff/dpd_phase``
from the final routed databases of both levels. Each file name starts with the level's name
(``LEVEL``), and ``MANIFEST.sha1`` holds the SHA-1 sum of every file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout, with the four ``dpd_phase`` copies merged into the top's
   * - ``LEVEL.def``
     - placed and routed design with the supply straps, which the abstract does not carry
   * - ``LEVEL.lef``
     - abstract with pins and obstructions
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
   * - ``LEVEL.v``
     - final netlist with the scan chains stitched
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the final layout at each extraction corner
   * - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - constraints of each mode as the timer resolves them
   * - ``LEVEL_chains.txt``
     - scan chains in shift order

Parasitics
----------

Sign-off extracts the slow corner with maximum RC, the typical corner with nominal RC and the
fast corner with minimum RC. The ASAP7 platform has a single rule set
(``rcx_patterns.rules``), so all three come from one OpenROAD extraction and hold the same
values. Via resistance is taken from the platform's ``setRC.tcl``, as sign-off does, because the
rules hold none.

Constraints
-----------

The files in ``constraints/`` source a helper of the sign-off installation, which sets each port
delay against the register nearest the mean clock arrival (``-reference_pin``). An integrator's
timer does not have that helper, so each mode is read once in OpenROAD as sign-off reads it (the
final database, the slow-corner SPEF, clocks propagated) and written out with ``write_sdc``. The
reference is then replaced by a number: the register's late clock arrival is added to a ``-max``
delay and its early arrival to a ``-min`` delay, and both are subtracted for an output delay. For
example, the top's ``in_data[5]`` has 347 ps outside the block, and with the reference register's
late arrival of 500.8 ps it becomes ``set_input_delay 847.8225 -max`` (run trona_dpd_route_13). The numbers hold at SS
only. At the fast corner the tree is quicker, so the fast-corner budgets must be taken from
sign-off or resolved again.

The database matters here. Read from the netlist alone, the helper counts the clock pins of the
memories and partitions as registers and picks another reference register. On the top of run
trona_dpd_route_10 in ``func`` that left the setup slack at 14.25 ps but gave 27.37 ps of hold
slack, where the database gives 26.03 ps, as sign-off does (run trona_dpd_signoff_10).

Every exception (case analysis, false path, maximum delay, and the macro derates) keeps the
comment that gives its reason in the source file, with the file and line that it came from.
The hand-off fails when an exception can't be traced to a commented source line.

Two settings are the timer's and not SDC, so an integrator must set them too:
``sta_recovery_removal_checks_enabled`` and ``sta_gated_clock_checks_enabled``. Note also that
the kit's clock gate cells lose their rising clock arc in OpenSTA while ``test_se`` is held at 1.
Shift-mode timing therefore needs the kit's SEQ Liberty with the conditions removed from the
``GCLK`` arcs, as the flat timing script and the hand-off both do.

Each written SDC is then read alone in a fresh OpenSTA session, with the handed-off netlist,
SPEF and Liberty, and must load without a warning. Its worst setup and hold slack, and the worst
setup and hold slack from every data input and to every output, must be within 0.5 ps of those
given by the source constraints. On the databases of make_signoff_3 (runs dpd_phase_route_6
and trona_dpd_route_13) the results were:

============ ====== ============= ============== ============ ============= ======= ==========
Level        Mode   Setup source  Setup written  Hold source  Hold written  Ports   Largest
                    (ps)          (ps)           (ps)         (ps)                  difference
============ ====== ============= ============== ============ ============= ======= ==========
dpd_phase    func   65.19         65.19          17.01        17.01         379     0.01
dpd_phase    shift  9197.19       9197.19        17.01        17.01         379     0.01
dpd_phase    mbist  65.19         65.19          17.01        17.01         379     0.01
trona_dpd    func   30.81         30.81          37.42        37.42         419     0.01
trona_dpd    shift  4881.86       4881.86        37.42        37.42         419     0.01
trona_dpd    mbist  30.81         30.81          37.42        37.42         419     0.01
============ ====== ============= ============== ============ ============= ======= ==========

These are slow-corner figures only. The fast corner is not part of this comparison.
``make handoff-cases`` runs the checks on a
small netlist of their own (``tests/cases/handoff_bad``) and expects each bad input to fail: a
port delay moved by 1 ps, a port that the netlist lacks, a SPEF of another design, a missing
SPEF and an exception without a comment.

Chain file
----------

``LEVEL_chains.txt`` is traced on the final database. After two comment lines, each chain opens
with a line ``chain N SCAN_IN SCAN_OUT FLOPS`` (for example ``chain 6 test_si[6] test_so[6]
235``), followed by one line ``flop INSTANCE CELL`` or ``latch INSTANCE CELL`` for each cell in
shift order, from the scan input to the scan output. The top's file also lists the partition
chains, with each flop named under its instance (``u_phase0/...``). Only the lockup latch
``scan_lockup_0`` on chain 0 is not counted as a flop. Names are those of the netlist, without
the escapes of the Verilog identifiers.
