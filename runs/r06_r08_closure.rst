Closure at the causes (r06 to r08)
==================================

Run r05 signed the macro off with 11 ps of setup slack at the slow corner, and the clean rebuild before it (r04)
missed by 88 ps. These runs mend the path classes behind that margin at their causes, make two builds agree byte for
byte, and add the checks that were not run before. Each run is a build from a clean clone with its own build folder,
at 8 threads, followed by the sign-off command on both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
     - Result
   * - r06
     - ``092ec75``
     - Read-capture registers placed by script, memories on the register tree's leaves, ECO on sign-off's corner
       RC for both levels, content stamps
     - Tile PASS. Macro FAIL: ``electrical`` (six pins over 300 fF, ``scan_out[8]`` and ``[9]`` without a port
       buffer) and ``record``
   * - r07
     - ``85846fb``
     - Capture registers released to the legalizer after placement, limits repaired in the ECO, extraction with the
       LEF's via resistance
     - Tile PASS. Macro stopped after ``crossings``, ``clocks``, ``gatesim`` and ``equiv`` failed
   * - r08
     - ``9b19f9b``
     - Memories only on leaves of ``clk`` within 160 um, else on a copy of the nearest leaf buffer
     - Macro PASS (tile as in r07)

Memory read paths
-----------------

In r04 and r05 the worst macro paths ran from a memory's read data to its wrapper's capture register, which the placer
had put up to several hundred microns from the pins. A small buffer drove that wire with 1.1 to 1.3 ns of slew:

.. code-block:: text

   r05  u_waypoint0.u_macro/A_DOUT[55] -> u_waypoint0.read_data[55]   slack 0.186 ns (slow)
          5.451  A_DOUT[55] clock to output
          0.863  rebuffer3073/X (sg13g2_buf_1)   171 fF, 1.08 ns slew

``flow/memory_registers.tcl`` now finds every register whose D pin sits on a memory output net (381 registers: 24 bits
of each bank and 64, 64 and 61 of the waypoint memories, the rest being unread) and fixes each in the channel row
above its own pin before global placement, at most 6.4 um away. The buffer that repair puts at each memory output
(the memories' Liberty allows 6.4e-14 pF) is now strengthened only where its wire runs beyond 20 um; in r06 to r08
none did.

Worst read path of each memory at the slow corner, on sign-off's parasitics (``make report-paths``):

.. list-table::
   :header-rows: 1

   * - Run
     - Worst read slack (ns)
     - Best read slack (ns)
   * - r04
     - -0.088
     - not measured
   * - r05
     - +0.186
     - +0.406 (worst 20 only)
   * - r06
     - +0.918
     - +1.189
   * - r08
     - +0.866
     - +1.278

The memories' clock pins no longer hang one stage ahead of the registers. Each joins a leaf of the ``clk`` tree within
160 um that has loads to spare under the kit's fanout limit of 8, or else a copy of the nearest leaf buffer driven from
the same net as that leaf and placed at the memory. In r08 one memory sits on a leaf and ten on copies, and the
memories' mean clock arrival is 0.068 ns after the registers' at the slow corner and 0.020 ns at the fast one. The
written reason is in ``flow/cts_wrangel_rte.tcl``: the memory shares its clock with the registers beside it, so
neither its read nor its inputs lose time to skew.

Next worst classes
------------------

After the memory reads, the worst 20 endpoints of each mode were read at the slow corner (setup) and the fast corner
(hold) on both levels.

.. list-table::
   :header-rows: 1

   * - Class
     - r05 (ns)
     - After (ns)
     - Cause and fix
   * - Macro, ``u_window.pair_min1`` to ``collect_min1``
     - +0.009
     - +0.566 (r06)
     - A ``nand2_1`` drove 167 fF with 1.56 ns of slew. The flow repaired on its own nominal extraction, which
       reads 12% less capacitance than sign-off at the slow corner. The ECO now reads the extracted parasitics at
       sign-off's corner RC (capacitance times 1.12 slow, 0.88 fast) and repairs setup and hold with 0.1 ns margins.
   * - Macro, memory inputs (``issue_slot[0]`` to ``B_ADDR``)
     - +0.047
     - +0.655 (r08)
     - Weak cells on long wires across the strips, mended by the same ECO, and the memories no longer clocked
       early.
   * - Tile, lane adder (``weighted_slot`` to ``sum_q``)
     - +0.635
     - +0.634 (r08)
     - Above 0.1 ns; left as it is.
   * - Tile hold, input ports (``win_data``, ``cfg_wdata``)
     - +0.056
     - +0.107 (r08)
     - Hold on the fast corner's lighter wires; the tile now has the ECO stage too, with a 0.1 ns hold margin.
   * - Macro hold, input ports (``stream_valid``, ``sweep_trigger``)
     - +0.063
     - +0.136 or more (r06)
     - As above.
   * - Macro hold, memory write data (``u_regs.staging`` to ``A_DIN``)
     - not among the worst 12
     - +0.064 (r08)
     - The repair brought them to 0.138 ns on estimated wires, and the routed nets came out shorter. The ECO now
       repeats its round when hold on the extracted wires is under its margin; on the same database the second
       round gave 0.138 ns.

The tile's boundary budget (4.5 ns on the macro side, 2.79 ns in the tile) was kept: the worst tile port path in r08
has 0.644 ns at the macro (``cfg_wdata`` into tile 3) and over 2 ns inside the tile.

Failures on the way
-------------------

- r06, ``electrical``: the detailed placement stage marked every fixed register dont-touch, so repair could neither
  buffer a capture register's wire to the logic band (six pins up to 359 fF against 300) nor put a buffer at a chain
  end that the stitch had placed on a capture register. Only the tile's bit slices keep that hold now.
- r06, ``record``: the macro's setup slack moved from 0.011 to 0.201 ns, over the 2% of the period that the record
  allows. The figures were recorded again after r08.
- r06, view check: ``make check-views`` found every timing view up to 66 ps faster than the level timed on sign-off's
  parasitics. The platform's RC script, sourced for the estimates, leaves the cut layers at a small fraction of the
  LEF's resistance in the database, and extraction read those. The flow now restores the LEF's values before each
  extraction.
- r07, ``crossings``, ``equiv``, ``gatesim``: the nearest leaf with room for banks 0 and 4 belonged to ``pclk``'s
  tree, so they were clocked by ``pclk``. ``clocks``: waypoint memory 1 joined a leaf 698 um away (175 ps of clock
  slew at typical). Both were mended in r08 as described above.

Repeatability and content stamps
--------------------------------

Two clean clones of ``092ec75`` were built at 8 threads side by side. Every stage's DEF and the timing views came out
the same:

.. code-block:: text

   4532b4cc7270d455be4f25e094e38b948fd389bec6e9c14bf4ce60fded00ed13  rte_tile/14_eco.def      (both builds)
   f6293623a2880fd1b59d415b3bcb3931b795808bbc3502012dc5522240da7b32  wrangel_rte/14_eco.def   (both builds)
   aa2a99b5f7907162e21bbd325fce533105a7e9f5eb2b2535e977555191fe17de  rte_tile/rte_tile_slow.lib
   c0836dbaad3a0b623b8ffdbcc18af480c7e7295cddf390e9a521d56dbeb192ff  wrangel_rte/wrangel_rte_slow.lib

The GDS files differed only in their dates, which the stream step now leaves out. Later pairs agreed too:

- Release run r09 and a second clean clone of ``cbf5a6b`` gave the same DEF and GDS at both levels (macro DEF
  ``d8f87408...``, macro GDS ``44e1834b...``, tile GDS ``668dd0bc...``).
- The tile's final DEF (``da04d167...``) and GDS (``668dd0bc...``) came out the same in the clean clones of runs r07
  and r09 to r13, and its sign-off figures were the same in each (setup +0.634921 ns, hold +0.114125 ns, 40.958 mW,
  IR drop 0.2518%, 1,395,103 um of wire).
- Release run r13 and a second build of ``e9564f3``, which remade every layout stage, gave the same macro DEF and GDS
  (``69ed08f9...``).

The macro's sign-off was run once on each layout, so its figures were not compared between two runs of one layout;
its inputs were byte for byte the same where two builds were made.

make now decides by content. Each rule hashes its inputs into a stamp under ``build/stamps``, which is rewritten only
when the hash changes. Both cases were shown once:

- A new clone of ``764b99b`` with the second build's folder copied in: only the GDS stages ran (their script had
  changed), and no layout stage (1 min 49 s).
- In that checkout a comment was changed in ``flow/cts_wrangel_rte.tcl``: only the macro's clock tree stage ran. Its
  database came out byte for byte the same, so no stage below it ran (59 s).
- The guard on ``ELEMENTS`` changed the RTL: synthesis ran again, its netlist was the same, and nothing below it ran.

Checks that were not run before
-------------------------------

- The strict reading of the kit's antenna deck (``scripts/antenna_strict``, from the sign-off notes for a top with
  hardened blocks) ran on r07's macro GDS in 37 minutes and gave no marker. ``make check-antenna-strict-fails``
  shows it failing on an inverter with a 600 um input wire. It gave no marker on r09's GDS either (38 minutes), and
  its run on the release GDS is in the release record.
- The kit's DRC with its extra rules (``signoff/wrangel_rte_drc.toml``) was started on the GDS of r08 and of each
  release run, and stopped each time the layout changed; on the release GDS it passed with no marker (release record).
