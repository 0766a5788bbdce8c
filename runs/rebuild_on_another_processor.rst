A rebuild on another processor
==============================

A clean clone of commit 89940be on a second machine, built with ``NUM_CORES`` = 8, did not rebuild the layout of
close-5 with eco-8. Sign-off's ``rebuilt`` failed there, since its timing models differed from the committed ones in
171 to 178 entries (the ``clk`` pin's capacitance, for example, is 14.48 fF in the committed model and 13.15 fF in
the one built). That machine repeats its own build. The two processors differ in model and in AVX-512.

.. list-table::
   :header-rows: 1

   * - Machine
     - Model name
     - Family, model
     - AVX-512
     - Processors
   * - this one
     - AMD EPYC
     - 25, 1
     - no (no ``avx512f`` flag)
     - 15
   * - second
     - AMD EPYC
     - 25, 17
     - yes
     - 15

This machine has 47 GB of memory and runs Debian 13 with glibc 2.41. The second machine's figures, read from its
logs, against release 1.2's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Second machine
   * - HPWL after detailed placement
     - 304,788.9 um
     - 304,788.9 um
   * - ``clkbuf_5_7_0_clk_regs`` taken one level higher, branch before and after
     - 39.3 and -16.3 ps
     - 39.3 and -16.3 ps
   * - wire length after the first global route
     - 466,495 um
     - 466,495 um
   * - detailed routing violations per pass
     - 15,323, 1,594, 815, 8, 1, 1, 0
     - 15,256, 1,567, 744, 14, 4, 2, 1, 1, 0
   * - ECO before: setup at SS, hold at SS, hold at FF
     - +19.9, +15.1, -4.8 ps
     - +19.3, +12.9, -6.0 ps
   * - final: setup at SS, hold at FF, clock slew at TT
     - +23.8, +2.2, 44.6 ps
     - +21.1, +1.0, 43.5 ps
   * - placed cells, wire
     - 55,737, 377,218 um
     - 55,735, 377,217.5 um

The first file that differs
---------------------------

The MD5 sums of the results under ``flow/results/asap7/anchovy_arc/`` were compared. On this machine the working
build and the release 1.2 build agree in every file below.

.. list-table::
   :header-rows: 1

   * - File
     - This machine
     - Second machine
   * - ``base/1_2_yosys.v``
     - ``37e85b212cc6813f5723aa2494075468``
     - equal
   * - ``base/2_floorplan.odb``
     - ``1bf09e0fc3ca180012d25051ecc2aa76``
     - equal
   * - ``base/3_place.odb``
     - ``b753b8c4f9ffbe641d262cb7bc4bcca5``
     - equal
   * - ``base/4_cts.odb``
     - ``8246f35ce5f2d7c2b963058fc851a90e``
     - equal
   * - ``base/route.guide``
     - ``617a534a8ffac8886a9f1426ba480d34``
     - ``50b60578584a17a1c8a6159d5c0c581a``
   * - ``base/5_2_route.odb``
     - ``72c7bbd0ab1043dcd203572b99d46024``
     - ``c2a88996dbf01b2d7e7c780166d5a173``
   * - ``base/6_final.v``
     - ``6b26839612d90672ec36a22fff0ca11f``
     - equal
   * - ``eco/6_final.v``
     - ``aa6652e0608fb2f58f1931d4197b0578``
     - ``f1e5fcfc5550d3f469e115c6857f71ba``

The guides are the first file that differs, so the global route stage is the first stage that differs.
``5_1_grt.odb`` is no witness: its MD5 differs between two runs here that wrote equal guides and routed equally.

Runs of the global route stage
------------------------------

Each run copied the release 1.2 build's clock-tree database and its SDC files into a scratch folder and ran
``do-5_1_grt`` of the flow from a clone at 89940be, with ``NUM_CORES`` = 8 and 15 processors visible, under one
change of its environment. The stage runs pin access at one thread (``FLW-0786``), then global routing and the
repair at eight. Two runs ran side by side at a time, while another build ran on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Environment
     - Stage, pin access
     - ``route.guide``
     - ``_75804_``: ``B``, ``Y``
   * - base-1
     - as the flow runs
     - 1,234 s, 856 s
     - ``617a534a...``
     - (279, 45), (567, 45)
   * - mask-1
     - ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX512F,-AVX512VL,-AVX512BW,-AVX512DQ,-AVX512CD,-AVX2,-FMA,-FMA4,-AVX``
     - 1,224 s, 844 s
     - ``50b60578...``
     - (423, 45), (567, 81)
   * - fma
     - ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-FMA``
     - 1,276 s, 891 s
     - ``617a534a...``
     - (279, 45), (567, 45)
   * - norand-1
     - ``setarch x86_64 -R`` (address randomisation off)
     - 1,286 s, 900 s
     - ``50b60578...``
     - (423, 45), (567, 81)
   * - pad
     - a variable of no meaning to any tool, as long as the mask (87 characters)
     - 1,267 s, 914 s
     - ``617a534a...``
     - (279, 45), (567, 45)
   * - mask-2
     - the mask of mask-1
     - 1,298 s, 923 s
     - ``617a534a...``
     - (279, 45), (567, 45)
   * - norand-2
     - ``setarch x86_64 -R``
     - 1,161 s, 821 s
     - ``50b60578...``
     - (423, 45), (567, 81)
   * - norand-3
     - ``setarch x86_64 -R``
     - 1,160 s, 812 s
     - ``50b60578...``
     - (423, 45), (567, 81)
   * - base-2
     - as the flow runs
     - 1,198 s, 802 s
     - ``50b60578...``
     - (423, 45), (567, 81)
   * - norand-4
     - ``setarch x86_64 -R``, the variable of run pad, and a longer scratch folder name
     - 1,205 s, 809 s
     - ``617a534a...``
     - (279, 45), (567, 45)

Base-1 wrote release 1.2's guides. Mask-1, norand-1 to norand-3 and base-2 wrote guides equal to the second
machine's, byte for byte. Run pairs were base-1 and mask-1, fma and norand-1, pad and mask-2, norand-2 and norand-3, base-2 and norand-4.

The two outcomes differ in one pin access and nothing else that was compared. Between base-1 and mask-1, and between base-1 and norand-1, the
guides differ in one net of 56,312, ``_33584_`` from ``_75803_`` (AO21x1) to ``_75804_`` (XOR2x2), which is the net of the
record *Power, drop and a repeatable build*. Of the 190,407 signal pins with preferred access points, only
``_75804_``'s ``B`` and ``Y`` differ between base-1 and mask-1, as in that record. The instances, their masters and places, and the
connectivity of every net in ``5_1_grt.odb`` are the same in all ten runs, and the logs read the
same in every line but the run times and the memory figures, from pin access's counts
(``#stdCellGenAp = 12186``, ``#stdCellValidViaAp = 10214``) through the first global route, the repair and the final
report:

.. code-block:: text

    [INFO GRT-0018] Total wirelength: 466495 um
    [INFO RSZ-0039] Resized 15 instances.
    [INFO RSZ-0038] Inserted 47 buffers in 29 nets.
    [INFO RSZ-0051] Resized 89 instances: 7 up, 0 up match, 0 down, 82 VT
    [INFO RSZ-0032] Inserted 226 hold buffers.

So the repair after global routing does not differ, and FastRoute differs only in the guides of ``_33584_``, whose
pin moved. The guides of the two outcomes:

.. code-block:: text

    base-1                            mask-1
    141360 88920 141930 89490 M1      141930 88350 142500 88920 M1
    141360 88920 142500 89490 M2      141930 88350 142500 88920 M2
    141930 88920 142500 89490 M2      141930 88350 142500 89490 M3
    141930 88350 142500 89490 M3      141930 88920 142500 89490 M2
    141930 88350 142500 88920 M2      141930 88920 142500 89490 M1
    141930 88350 142500 88920 M1

The mask and libm
-----------------

The tunable's feature names were checked with ``/lib64/ld-linux-x86-64.so.2 --list-diagnostics``. Under the mask,
the active bits of AVX and FMA (``cpuid`` leaf 1, ``ecx``) and of AVX2 (leaf 7, ``ebx``) are cleared, and
``dl_hwcaps_subdirs_active`` falls from 0x6 to 0x4, so x86-64-v3 is no longer taken as supported. ``-FMA`` alone
clears the FMA bit alone, and the older spelling ``-AVX2_Usable`` changes nothing. Mask-1's ``openroad.bin`` held the
variable in its environment while it ran.

A small program (``gcc -O2``) computed 16 functions of libm on 4,000,000 inputs. Under the mask, and under ``-FMA``
or ``-AVX2`` alone, the results of ``exp``, ``log``, ``pow``, ``sin``, ``cos``, ``tan``, ``atan``, ``log2`` and
``cosf`` change; ``-AVX`` alone changes none. Under ``-FMA``, 2,827 results of ``exp``, 38 of ``log``, 2,831 of
``pow`` and 2,738 of ``sin`` differ from the default, each by one unit in the last place. So the mask selects other
code in libm, and run fma used it, but run fma wrote release 1.2's guides, and the mask gave one outcome in mask-1 and
the other in mask-2.

Conclusion
----------

The processor is not what decides the guides, and nothing that was varied here decides them. With the flow's own
settings, base-1 took release 1.2's access point for ``_75804_`` and base-2 took the second machine's. With address
randomisation on, four runs of six took release 1.2's outcome (base-1, fma, pad, mask-2) and two the second machine's
(mask-1, base-2). With it off, norand-1 to norand-3, which ran in the same environment and folder names of one length,
took the second machine's outcome, and norand-4, with another environment and a longer folder name, took release
1.2's. So a build on this machine can come out as the second machine's did, and the second machine's guides need no
other processor to explain them. Which outcome a run takes follows the process's addresses and environment, which
the flow does not set.

The record *Power, drop and a repeatable build* read the variation as a race of pin access on several threads. At
one thread it remains: the three runs of the global route stage and the four of pin access alone in that record all
took the first access point, and base-2 and mask-1 took the second at one thread. Release 1.2's statement that the
flow repeats its layout therefore rests on runs that happened to take the same outcome. A build here whose pin access
takes the second access point writes the second machine's guides, from which the second machine's build went on to
fail ``rebuilt``; the later stages were not run here from those guides.

No setting was found that pins the outcome. The mask selects other code in libm, but both outcomes came up under it.
Address randomisation off repeated in one environment and changed with the environment and the folder name, so it
does not pin the layout between clones or machines either. The global route stage took about the same time in
every run (1,160 to 1,298 s, of which pin access 802 to 923 s), within the spread between the side by side pairs, so
none of the settings would have cost run time.

The flow from commit de5c371
----------------------------

From commit de5c371 every OpenROAD session of the flow and of the project's scripts runs through
``flow/openroad.sh``, with address randomisation off (``setarch -R``). This is no pin of the cause: norand-4 shows
that the outcome still follows the environment and the folder names, and so it can differ between clones and between
machines. It makes a rebuild in one folder with one environment take one outcome in every run that was made
(norand-1 to norand-3), where with randomisation on the same inputs gave either outcome. The cost is none that could
be measured: the stage times above lie within one spread.

The SRAM clock gating layout was built so, at de5c371, twice: the working build in ``/work/main`` through global
routing, and the release 1.3 build, a clean clone in ``/work/release_1_3`` (a folder name of another length), through
sign-off. Their synthesised netlists, floorplan, placement and clock-tree databases and their guides are equal byte for
byte (``route.guide`` ``8830df02d52b...`` in both). Four further runs of the global route stage alone, from the working
build's clock-tree database in scratch folders, two side by side at a time while the release build routed:

.. list-table::
   :header-rows: 1

   * - Run
     - OpenROAD
     - Stage
     - ``route.guide``
   * - rep-a, rep-b
     - ``flow/openroad.sh`` (randomisation off)
     - 1,095 s, 1,092 s
     - ``8830df02d52b...``, both
   * - rep-c, rep-d
     - ``openroad`` (randomisation on)
     - 1,301 s, 1,312 s
     - ``8830df02d52b...``, both

So this layout's guides came out the same in six runs, two of them with randomisation on. That does not show that
its pin access has one outcome only: release 1.2's layout took its second outcome in two runs of six.

What was not run
----------------

Detailed routing, the ECO and sign-off were not run from any of these guides, and no stage before global routing ran
under the mask or with the randomisation off. AVX-512 could not be tried, since this processor has none. The global
route stage was not run with ``NUM_CORES`` = 4. Nothing was run on the second machine. The code in pin access that
depends on the addresses was not found.
