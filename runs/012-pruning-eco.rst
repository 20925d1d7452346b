Run 012: the source-pruning ECO on the routed slice
===================================================

The base slice was rebuilt with ``make slice`` at ``4d96419`` and the
pruning revision was laid over it with ``make prune-slice`` at ``4aec7f9``:
the patched RTL synthesized in its copy, the ECO script on the base's
``final.odb``, then fill, GDS and views as for the base. ``make
prune-top-gds`` merged the base top, built with ``make top`` at ``baa3fd6``,
with the revision's slice GDS. ``make prune-slice`` at ``51bbc86``, whose ECO script
sweeps dead gates more carefully, gave the same DEF figures. All figures
below are the flow's own timer on the extracted wires, from
``final_summary.txt`` and the ECO's ``eco.txt``, unless a sign-off run is
named.

Result
------

The ECO changed the D input of the 64 bitmap bits of the read register and
nothing else::

    register inputs changed: 64
    cells added: 89, of them flops: 0
    cells removed: 0
    cells moved: 0
    nets routed again: 167
    router markers: 0 on signal wires, 0 between the supply grid and a macro

The 89 cells are 64 ``OA21x2``, 8 ``NAND2x1`` that combine the prune bit with
the upper predecode, 8 ``AND4x1`` and 8 ``OR3x1`` of the predecode and one
inverter. The base's 65 bank-select ``AO32`` gates and its select tree are
used as they are. Legalisation moved each new cell at most 1.9 um from the
mean of its pins, so none of them went into the floorplan's ECO strip, which
fill now covers.

=============================================== ============ ============
Figure                                          Base         Revision
=============================================== ============ ============
read register (128 bits), worst setup at SS     +306.9 ps    +157.4 ps
setup WNS at SS                                 +59.1 ps     +59.1 ps
hold WNS at FF                                  +9.0 ps      +9.7 ps
router markers after fill                       0            0
design area                                     7,382 um2    7,391 um2
=============================================== ============ ============

The read register's worst slack falls by 149.5 ps, to 157.4 ps. These are the
worst slacks of two different endpoints: on the prune bit's own path the mask
adds about 219 ps, more than the 60 to 180 ps that the plan gave it, and that
path had some 380 ps to spare in the base. Its worst path now runs from
``u_lookup.address_bank`` through the select tree and the ``AO32`` of bit 83,
then a ``NAND2x1`` (129 ps, driving eight ``OA21``) and an ``OA21x2`` (90
ps). No repair was run, because the ECO's gates meet timing as placed.

``make prune-equivalence`` proved the ECO's routed netlist, before fill,
equal to the patched RTL (``Verdict: EQUIVALENT (exit 0)``, about 8
minutes). As a bad input, the base's routed netlist against the same
reference gave ``NOT-EQUIVALENT (exit 1)``, with ``copy_data[65]`` among the
differing outputs. ``make prune-synth-equivalence`` proved the revision's
synthesized netlist equal to the same RTL. ``make prune-check`` read 89
gates and 0 flops added and the base's macros, pins and grid unchanged, and
``make prune-check-test`` saw each of its three bad inputs fail.

Two earlier forms
-----------------

Without kept wires, synthesis merged the mask into the mux: an ``AO33`` and
a ``NAND2`` a bit. The ECO script on that netlist added 149 cells, one under
the limit of 150, and removed 68 that were left without loads, the 64 old
``AO32`` gates among them. That form was not taken further, so its timing
was not measured. With only the mux output and the predecode lines kept, it
folded the prune bit into the predecode, so the ECO placed an ``AND3``, an
inverter, an ``OR3`` and the ``OA21`` behind the mux (85 cells) and the read
register was left with +30.3 ps. Keeping the header's upper predecode as its
own wire leaves the prune bit one ``NAND2`` before the ``OA21``.

Sign-off
--------

Only partial runs, each with its own output folder. The bench runs are
those of ``baa3fd6``, after the bench lists gained ``held_output``; the
others ran on the same slice DEF before that merge.

============================================== =========================================
Run                                            Result
============================================== =========================================
``mre_slice_prune --only lock,design,bench``   design 14 of 14, bench 15 of 15 passed
``mre_slice_prune --only frozen``              5 of 5 passed, ``cells_added`` 89,
                                               ``cells_moved`` 0, ``cells_removed`` 0,
                                               ``nets_rerouted`` 263
``mre_slice_prune --only logic``               size, structure, crossings, frozen,
                                               equiv and rtl passed
``mre_slice_prune --only slack,electrical``    36 of 36 and 13 of 13 passed, setup
                                               +60.5 ps, hold +9.2 ps
``mre_top_prune --only lock,design,bench``     design 14 of 14, bench 15 of 15 passed
``mre_top_prune --only slack,electrical``      36 of 36 and 13 of 13 passed, setup
                                               +86.0 ps, hold +7.5 ps
============================================== =========================================

The last row ran at ``37be086``, when the hand-off views were added, on the
slice and top databases that ``151a2b2`` builds. A run of the base top's
slack and electrical groups beside it gave the same setup and hold figures.

Sign-off's timer puts the worst read register endpoint at +177.0 ps at SS
(``u_lookup.read_entry[35]``, from ``u_lookup.address_bank``), 19.6 ps better
than the flow's figure. The lock check had nothing to compare in this
checkout. A frozen check of the
top cannot run: its DEF is the base's own, and sign-off refuses a start that
is the final layout itself, so the top's configuration has no frozen table.
No whole run of either revision was made.
