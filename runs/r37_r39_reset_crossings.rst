Runs r37 to r39: the reset crossings, the ECO's fill derate and the macro's closure
====================================================================================

Three faults were mended together and laid out once: the APB slave and the register file read the other domain's
reset copy as data in several registers, the ``presetn`` port's release of ``apb_pready`` had a false written reason,
and the macro's ECO derated its data paths by the fill's share in place of the constraints' derate instead of on top
of it. Builds r37 and r38 were made at 8 threads in a development build folder from an empty folder. r38, on commit
``62d52fc``'s RTL and flow, is the one signed off (excerpts ``runs/r38_rte_tile_signoff.txt`` and
``runs/r38_wrangel_rte_signoff.txt``), and its figures are in ``runs/signoff.csv``.

The reset copies
----------------

``u_clk_reset_pclk_sync`` and ``u_apb_reset_clk_sync`` are reset synchronizers cleared by the other domain's port,
so their output falls at once, out of step with the clock that reads it. The APB slave took the first into
``blocked``, ``aborted`` and ``refused``, which reach 36 registers in one edge, and the register file took the second
into ``start``, which drives the access state and the payload gate's enable. ``make check-reset-crossings`` walks the
synthesized netlists from each reset port and reset synchronizer to the data inputs and gate enables that they reach.
On the top of commit ``3b1cf58`` it fails on 86 register inputs: ``waiting``, ``request``, ``apb_pready``,
``answer_error`` and ``answer_rdata`` in the slave, and ``state``, the payload and the access gate's enable in the
register file.

The first mend (``86fbba3``) put a two-flop synchronizer a domain behind each copy. It ended a waiting access only
at the fourth rising ``pclk`` edge after ``rst_n`` fell, which is where the specification's shortest ``rst_n`` (80 ns)
ends, and the bench's reset races failed (``tb: ERROR access to 0x0020 is still waiting after the reset`` in
``test=resets``, and the same on 0x0100 in ``test=traffic``). The mend that stands registers each copy once, in a
register of the reading clock without reset (``995760f``), behind the wrapper ``rte_reset_sample`` (``c94a1f3``), so
that every reader sees the assertion in the same edge. That register's input changes out of step only when the reset
asserts, and it has most of a cycle to settle. The check then passes with ``u_clk_reset_pclk_sample.sampled_n`` and
``u_apb_reset_clk_sample.sampled_n`` exempted as the only registers that take their source alone, and the bench
passes. Both forms were reviewed from the requirements and the change alone (*Design review*, Review of the reset
crossings' mend).

.. list-table:: Reset figures from ``make reset-crossings-bench`` (edges counted from the reset's edge)
   :header-rows: 1

   * - Figure
     - Before (``3b1cf58``)
     - Two flops (``86fbba3``)
     - One register (``995760f``)
   * - First setup phase taken after ``presetn`` rises (``pclk`` edge)
     - 3
     - 5
     - 3
   * - First setup phase taken after ``rst_n`` rises (``pclk`` edge)
     - 3
     - 5
     - 4
   * - ``pclk`` edge that samples the error of an access waiting when ``rst_n`` falls
     - 2
     - 4
     - 3
   * - First ``clk`` edge after ``presetn`` falls at which no access starts
     - 1
     - 3
     - 2

The ready's release by the ``presetn`` port is unchanged. Its comment, the sign-off crossing entry and the README now
say that its input is high at that release for a transfer that meets the first ``pclk`` edge, so a release within the
register's recovery time delays that refusal by one cycle. The bench holds the ready low over that edge and sees the
error one edge later with zero data (``pclk`` edge 3 in place of 2), and no request.

The fill derate
---------------

The constraints set ``-late`` derates of 1.05 on cells and nets, and the ECO then set ``-late -data 1.06``. The timer
takes the last derate set for a path, so the ECO timed its data paths at 1.06 and kept about 1% for the fill. It now
sets 1.05 x 1.06 = 1.113 on data cells and nets and reads the derate back on the worst setup path before it repairs
(``flow/fill_derate.tcl``). In r38's ECO:

.. code-block:: text

   fill derate: on u_regs.chain_word[14]$_DFFE_PP_/D the data paths take 1.1130 late, the constraints 1.0500, a
   share of 1.0600 (set 1.0600)

``make check-fill-derate-fails`` gives a share of 1.0095 for the former single figure on the same layout. With the
product the ECO starts 0.38 to 0.45 ns further from closure than the routed layout reads without it.

The ECO's passes
----------------

In r37 (the one-register form without the wrapper) the ECO's first round closed at +0.063 ns with the product derate,
but the check pass's whole round took it to +0.019 ns, and the last pass's limit repair buffered a bank read address
again into a chain of 24 slew buffers on ``u_bank1.u_macro/B_ADDR[0]``, ending at -0.643 ns. The check and last passes
now mend each pin over its limit alone and route only what they touch (``f174cc7``). r37 then ended at +0.056 ns.

The wrapper placed the macro anew in r38, which routed 0.68 ns worse than r37 with no setting changed, on the
chains of failing bits into ``u_regs.chain_word`` and the register file's decode into the stages. Its ECO ended at
-0.035 ns on such a chain, through an ``sg13g2_a22oi_1``, an ``sg13g2_inv_1`` and an ``sg13g2_or2_1`` of 0.88 to
0.98 ns each, and the buffers that the check pass put right at standard cell inputs only took their slew onto their
own inputs (3.33 ns against 2.51). The weak driver pass now takes the paths into ``chain_word``, and a wire over its
slew limit gets a larger driver, or a buffer halfway along (``fa1637b``).

.. list-table:: Macro setup / hold in the flow's own reports (ns; slow corner for setup, fast for hold)
   :header-rows: 1

   * - Stage
     - r37, first try (``7bc47cc``)
     - r37 (``f174cc7``)
     - r38, first try (``c94a1f3``)
     - r38 (``fa1637b``)
   * - Clock tree
     - +0.717 / +0.100
     - as the first try
     - +0.747 / +0.100
     - as the first try
   * - Global route
     - +0.776 / +0.087
     - as the first try
     - +0.595 / +0.095
     - as the first try
   * - Routed, without the fill derate
     - -0.241 / +0.098
     - as the first try
     - -0.916 / +0.090
     - as the first try
   * - ECO, before repair, derate 1.113
     - -0.620 / +0.098
     - as the first try
     - -1.370 / +0.090
     - as the first try
   * - ECO, first round (and second, where hold was short)
     - +0.063 / +0.093
     - as the first try
     - -0.033 / +0.113
     - -0.062 / +0.114
   * - ECO, check pass
     - +0.019 / +0.110 (whole round)
     - +0.056 / +0.093 (4 pins buffered, 3 drivers resized)
     - -0.035 / +0.113 (12 pins buffered)
     - -0.065 / +0.114 (8 pins buffered, 1 driver resized)
   * - ECO, last pass
     - -0.643 / +0.110
     - nothing to mend
     - -0.035 / +0.113, one pin over its slew limit left
     - +0.020 / +0.114, no pin over its limit

The placement and routing settings did not change from r35, and the same flow took one netlist to -0.241 ns and the
next, which differs by a wrapper's names, to -0.916 ns after routing, so much of the spread between these builds lies
in the placement, not in what changed. The tile's layout is the same as r33's.

Sign-off
--------

Run r39 repeated r38 from a fresh clone of commit ``0fa0241`` with an empty build folder and an empty environment
(``make THREADS=8 signoff``). Its DEF and GDS of both levels equal r38's (same MD5), and it gave ``SIGNOFF PASS
rte_tile`` (29 checks, the record held 16 of 16) and ``SIGNOFF OPEN wrangel_rte`` (30 checks passed, the record held
17 of 17, the power goal open), with the figures of r38 (excerpts ``runs/r39_rte_tile_signoff.txt`` and
``runs/r39_wrangel_rte_signoff.txt``). Its first attempt stopped at the tile's fill: without a locale, the fill script
read the kit's filler deck, which holds a non-ASCII character, with the ASCII codec. The fill scripts now name the
encoding (``0fa0241``). Every project check that ``make signoff`` runs passed on r39 (``runs/r39_own_checks.txt``),
and ``make density`` ended open only on the TopMetal rules of the layers that the level above fills
(``runs/r39_density.txt``).

.. list-table:: Sign-off of build r38 (``signoff run --record``, development build folder)
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - ``rte_tile``
     - PASS, 28 checks
     - +0.633
     - +0.109
     - 26.514
   * - ``wrangel_rte``
     - OPEN, 29 checks passed and the power goal open
     - +0.512
     - +0.110
     - 148.575

The power goal (at most 148.2 mW) stays open in ``signoff/pending``. The memories' share of the power rests on their
Liberty model and is an estimate. r37's sign-off, on the register without its wrapper, gave +0.543 ns, +0.096 ns and
148.54 mW for the macro (``runs/r37_wrangel_rte_signoff.txt``). r37's layout was not drawn before r38 was built in
the same folder, so no picture of it is kept; ``runs/pictures/r38_wrangel_rte_placed.png`` and
``runs/pictures/r38_wrangel_rte_final.png`` show r38's.

Run r40: the ECO's size lookup
------------------------------

Commit ``419e800`` gave the ECO's two driver passes one size lookup (``usable_size`` in ``flow/eco.tcl``), which also
applies the dont-use list's patterns to both. In run r40, ``make THREADS=8 build/wrangel_rte/14_eco.odb`` ran the
ECO of both levels again in a copy of r39's build folder, from a clone of that commit with only ``PDK_ROOT`` in the
environment. Its decisions were those of r39, as the ECO's log lines show (the macro: 113 weak drivers strengthened and
15 buffered; the check pass mended 9 limit violations with 8 buffers and 1 resized driver; the last pass mended 2),
and ``14_eco.def`` and ``14_eco.v`` of both levels have the same MD5 as r39's. The sign-off was not run again, since
its input is the same.

Not run
-------

``signoff run --release`` was not run on r38 or r39. The kit's extra DRC rules (``make drc-extra``) passed on r39's
filled macro in 1,895 s with the tile as a black box (``runs/r39_wrangel_rte_drc_extra.txt``), so the tile's inside
was not checked with them.

Both resets together, ``scan_mode`` and gate or wire delays are not in the reset bench. The simulation has no delays,
so the hazard that the registered copies remove is shown by the crossing check on the netlist, not by simulation.
