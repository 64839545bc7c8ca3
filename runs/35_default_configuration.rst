.. ----------------------------------------------------------------------------
.. 35_default_configuration.rst   Default configuration against release 2.0
.. ----------------------------------------------------------------------------

=====================================================
Run 35: the default configuration against release 2.0
=====================================================

Release 2.1 builds the derivative ``lic_refine_r128`` from the same RTL
tree. The define ``LIC_REF_R128`` picks the module of the four reference
banks in ``rtl/lic_refine.sv``, and the bank instances keep their names.
The default configuration, which ``design.json`` gives with no define, must
stay release 2.0, so that ``lic_refine`` and ``lic_refine_eco`` keep their
layout and figures. From release 2.0 (commit caba3bf) to commit 4493fa2 the
files of the default list changed in ``rtl/lic_refine.sv`` alone, where the
bank instances now name their module through the macro ``LIC_REF_BANK``. The
new wrapper ``rtl/lic_sram_128x128.sv`` is not in that list. This run proves
the two RTLs equal and compares the synthesized netlists and the layouts
built from them. They do not differ.

1 RTL against RTL
=================

``make -f tb/formal/release20.mk release20-equivalence`` fetches the 25 RTL
files of release 2.0 with ``git show caba3bf:PATH`` and proves them equal
to the current default RTL in Yosys. Each side is read whole with its top
``lic_refine`` and flattened. The six ``fakeram_256x128`` instances are
turned inside out, so that their read data are inputs shared by both sides
and their address, data and enable pins are compared outputs. Registers and
wires are paired by name, the cells that both sides build alike are merged
(``equiv_struct -icells``), and the rest is proved by SAT, with induction
for whatever is left. On commit 4493fa2 nothing was left for induction::

    Found 25198 $equiv cells in equiv:
      Of those cells 25198 are proven and 0 are unproven.
      Equivalence successfully proven!

The target took 2 minutes 13 seconds and 1.2 GB on one core. Without the
merge the same proof took 26 minutes and 8.7 GB, and proved 43,393 cells.

``release20-equivalence-bad`` runs the same proof on two wrong versions,
and each must be refused. The current RTL with ``LIC_REF_R128`` defined and
the derivative's file list stops at the pairing, because its banks have
other macro pins. A copy of ``rtl/lic_refine.sv`` in which the first bank
(``u_ref_sram_w0_b0``) writes bit 0 of its data inverted leaves one cell
unproven::

    ERROR: Can't match gate port `u_ref_sram_w0_b0.u_ram_low.rd_out_gate' to a gold port.
    release20-derived-bad: refused, as it must be
    ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'.
    release20-inverted-bad: refused, as it must be

An error of another kind is not taken for a refusal. The first version of
the inverted copy changed an output connection of the reference fill, which
stopped elaboration, and the target failed with "status 1, not refused".

The project's equivalence checker takes a netlist as its candidate and
refused a reference written from the current RTL in that place, so it
cannot compare the two RTLs directly. It proved release 2.0's synthesized
netlist, built by ``make synth`` in an archive of commit caba3bf, equal to
the current default RTL with exit 0, six macros compared at their pins, and
the settings of ``make equivalence``. Against the RTL with the inverted bit
the same netlist ended with exit 1 after 5 minutes, with the difference at
``u_ref_sram_w0_b0.u_ram.wd_in[0]``. Both jobs are in
``tools/release20_equivalence.mk``.

2 Synthesized netlists
======================

``make THREADS=2 synth`` synthesized the default configuration at commit
4493fa2, whose Makefile reads the file list, defines and macros of the
chosen design. Its outputs were compared with those of the clean release
build of run 34 with ``cmp`` and ``sha256sum``. The synthesis log gives the
same register counts as the release::

    register_keeps: 16 of 15512 registers kept by dont_touch
    register_keeps: 15512 of 15512 registers kept, 6542 stored complemented

The following table gives the outputs compared and the first 16 digits of
their SHA-256.

============================== ================== ================================
File under ``synth/``          SHA-256 (16)       Against release 2.0
============================== ================== ================================
``lic_refine.v``               198b88d0edb8ea02   byte-identical
``synth_registers.tsv``        a7f1d88204847bd6   byte-identical
``register_keeps.sdc``         c24cb3f1a1ce5e7c   byte-identical
``keep/synth_registers.tsv``   21045022b153d11d   byte-identical
``free/synth_registers.tsv``   3fb7108b175c1431   byte-identical
``synth_cells.txt``            a909e8031e73655e   byte-identical
``synth_choices.txt``          61834b133e51d2c3   byte-identical
``stages/``, every file                           byte-identical
``synth_results.txt``, 3 files                    CPU time and peak memory only
============================== ================== ================================

The netlist holds 52,163 cells (the six macros among them), 15,512 of them
registers, and 17,020.4 um2, as in release 2.0. The instance and net lists
and the cell counts by master are therefore the same, and there was no
difference to explain. The same netlist came from a synthesis of main in
another checkout, and from the release commit's own flow in the archive
used by the netlist proof above.

3 Layout
========

The flow scripts of the floorplan, power grid and settings changed after
the release for the derivative, so an equal netlist alone does not show an
equal layout. ``make THREADS=2 build/lic_refine/6_1_fill.odb`` therefore
ran the default configuration from the netlist above to the filled layout
at commit 4493fa2, in 4 minutes 14 seconds after a floorplan run of 4
seconds. The following table gives the DEFs and files compared with the
clean release build of run 34, which was built with four threads.

=============================== ================== ================================
File under ``build/lic_refine`` SHA-256 (16)       Against release 2.0
=============================== ================== ================================
``2_1_floorplan.def``           54ecac64888be777   byte-identical
``2_2_power.def``               62870adcaf001656   byte-identical
``2_3_scan_swap.def``           efe6b05b869a5563   byte-identical
``3_4_place.def``               cac9476e18b0bdeb   byte-identical
``4_2_scan_restitch.def``       dc0017f3f497a470   byte-identical
``5_3_route_repair.def``        10f10b5bdc8bacf1   byte-identical
``final.def``                   c1a7d6f873c419b7   byte-identical
``final.v``                     181dff66738b2029   byte-identical
``6_1_fill.spef``               e9b847156eebb6a5   byte-identical
ECO ``final.def``               446d975ceb916c8b   byte-identical
ECO ``final.v``                 99b1d19a4c3a884a   byte-identical
=============================== ================== ================================

The DEFs of the stages between them (global placement, spares, stitching,
tree, global and detailed route) are byte-identical as well, and the
power-sources step left ``signoff/power_sources.toml`` as committed. The
fill stage reports the release's slacks on its own extraction (ps)::

    worst slack max 22.4
    worst slack min 10.2

``make THREADS=2 eco`` then ran the leakage ECO on that database in 1
minute 43 seconds (rows ECO above, under ``build/lic_refine_eco``). Its
swap ends with the release's RVT share and slacks::

    vt: RVT    48835 cells  81.8%
    slack: after  ss setup    10.0 ps  hold    31.6 ps
    slack: after  ff setup   181.1 ps  hold    10.2 ps

After this run, commit 8df2e88 changed the SRAM derates of both
constraint files to name every fakeram view by pattern, which the default
design reads as before. Both designs were rebuilt from synthesis in the
main build with four threads: the synthesized netlist and the final DEFs of
``lic_refine`` and ``lic_refine_eco`` were again byte-identical to the clean
release build, and the GDS differed only in the time stamps of its records.

4 Not checked
=============

No sign-off run was made here, so the record check that holds the figures
of ``lic_refine`` and ``lic_refine_eco`` within 2% of ``runs/signoff.csv``
rests on the whole sign-off runs of both designs. The hand-off views and
the GDS of both designs were not rebuilt. The Yosys proof reads the
asynchronous resets as synchronous and steps both clocks together, which
holds for registers paired one to one but says nothing about the
crossings. Neither equivalence target is in the continuous-integration
list.
