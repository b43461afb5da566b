Release 1.0.1
=============

Release 1.0.1 of Hiiumaa-ASE is made from two clean builds of 9829d53
(run route-8), each one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build folder and an empty home, side by side on one
machine: build g1 and build g2, at paths of different length. Both gave the
same databases at every stage and the same hand-off views
(``runs/excerpts/route8_repeat.txt``); the only file that differs is the
ECO stage's own extraction, in its date line. The release commit is 35a8e85, which
adds to 9829d53 only the sign-off record of those runs
(``runs/signoff.csv``) and removes the pending list, since nothing on it
failed any more.

Both builds pass sign-off at both levels and every own check, and
``signoff run --release`` passes at both levels on the release commit. The
design is signed off at this release.

A first pair of builds for this release, of cd61685 (run route-7), also
passed sign-off at both levels and repeated byte for byte, but missed flat
hold at SS by 0.8 ps; it is described at the end.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``spray_core``
     - ``hiiumaa``
   * - ``make signoff``, build g1
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS, 28 checks
   * - ``make signoff``, build g2
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS, 28 checks
   * - own checks, both builds
     - all pass
     - 
   * - ``signoff run --release``, build g1 at 35a8e85
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks

The own checks are those of ``make signoff``: flat timing (setup +36.4 ps
at SS, hold +13.0 ps at SS and +2.4 ps at FF, both modes), clock slew,
forwarded clocks, idle power, flat utilization, SLVT share, the PLL's
surroundings, the floorplan and scan checks of both levels, the four-state
check, the formal proofs, the cell counts, and the hand-off views with
their read-back (``runs/excerpts/route8_targets.txt``). Their negative runs
on broken inputs are listed in the route-8 record.

The release runs read build g1 after the release commit was pulled into
its clone. Not applicable at both levels: lock (the runs were made in a
clone outside the project's workspace), frozen, antenna, rebuilt and
faults; in the partition also levels and goals. ``signoff lock`` in the
workspace passes. The check lines are in
``runs/excerpts/release101_route8_*.txt``.

Views
-----

``make handoff`` wrote these views in each build, with a manifest naming
run 9829d53. The two manifests are identical, and give equal SHA-256 for
all 18 views. The table is copied from build g1's manifest, which is kept
as ``runs/excerpts/release101_route8_manifest.tsv``. SPEF and GDS carry no
dates, and the SDC files are written without a time stamp. The partition's
nine views are byte-equal to those of the first pair of builds; the top's
LEF and SDC files are too, and its GDS, Liberty, netlist and SPEF differ by
the ECO's 26 cells. Both builds ran on one machine, and no build on another
machine has been compared.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - View
     - Corner
     - Mode
     - SHA-256
   * - ``spray_core.gds``
     - spray_core
     - gds
     - 
     - 
     - ``47480705ba9b88583eec872e0be38f87a0b8b5ed6bc05b699513b92c85f90b4b``
   * - ``spray_core.lef``
     - spray_core
     - lef
     - 
     - 
     - ``ae4597687f7632990b7874613e2dbee3544512fbb48dcb3403baa44f75098825``
   * - ``spray_core_ss.lib``
     - spray_core
     - liberty
     - ss
     - func
     - ``5679185a3a7ae62b461b346dbd5b94878fc2d673df9ba69e6ce902eea15f509a``
   * - ``spray_core_tt.lib``
     - spray_core
     - liberty
     - tt
     - func
     - ``0d2e89e756442baf6bdd5b5bb7deb31af12ea3f37fa30dbc00ff23a069e6f2aa``
   * - ``spray_core_ff.lib``
     - spray_core
     - liberty
     - ff
     - func
     - ``7fda939516863934f98766ff4925c6395bcf2a6a722bbb964284d3ad016b163b``
   * - ``spray_core.v``
     - spray_core
     - verilog
     - 
     - 
     - ``c5dbccc3f26e590d8e259c77aea324602055f12f1b110a92456fe6651cc1b2b8``
   * - ``spray_core.spef``
     - spray_core
     - spef
     - 
     - 
     - ``9f005903552b2892afbee21f5a55e30522702a1240a25aec650f60884ad5903d``
   * - ``spray_core.sdc``
     - spray_core
     - sdc
     - 
     - func
     - ``562d10560cab199a051a6b0dbd2ec25abaec61a435d4313eedffb1f7d1c019ec``
   * - ``spray_core_shift.sdc``
     - spray_core
     - sdc
     - 
     - shift
     - ``b10348b027273a1b69e0dfcf52c56a6253f5c866d57e97816ec2e28fb0851ee8``
   * - ``hiiumaa.gds``
     - hiiumaa
     - gds
     - 
     - 
     - ``ecc2be41c247df01afee051e7bf13aa8fe1ebc3725716c4a9362aaa23a6c576f``
   * - ``hiiumaa.lef``
     - hiiumaa
     - lef
     - 
     - 
     - ``65057f80305dda14f9b014e2bfc59b60496d370d0512984162362ace9d17e53e``
   * - ``hiiumaa_ss.lib``
     - hiiumaa
     - liberty
     - ss
     - func
     - ``f3d73bab7bddc47504fa565c1f7275ad32a32daeb1a3dd085ef1e1d4d70c464e``
   * - ``hiiumaa_tt.lib``
     - hiiumaa
     - liberty
     - tt
     - func
     - ``dd742e59d1ef8df92032ad3127db8edf054e867c3fa4983d1e6032fc9b9e6ae6``
   * - ``hiiumaa_ff.lib``
     - hiiumaa
     - liberty
     - ff
     - func
     - ``dbb7e5bec2ba05bd6a2e74fee32332ac47212d25ae988753f9f343be8e2fa368``
   * - ``hiiumaa.v``
     - hiiumaa
     - verilog
     - 
     - 
     - ``5258627e97e7afa1ead712abcc2563481b8be3dbce17ec6e8b9981b649d10aec``
   * - ``hiiumaa.spef``
     - hiiumaa
     - spef
     - 
     - 
     - ``3d810c1708ef6458d0c90892906ede43c38370c3e0723c6cce7d70afe1600d17``
   * - ``hiiumaa.sdc``
     - hiiumaa
     - sdc
     - 
     - func
     - ``9b824ba00dd1781267b368c7eb476103c237572e0daf6ca583881276529523ff``
   * - ``hiiumaa_shift.sdc``
     - hiiumaa
     - sdc
     - 
     - shift
     - ``2e9d999fbf39562f95541341772ac004ba1a108c8a903c94ecbd9e034dff54db``

First builds, of cd61685 (route-7)
----------------------------------

Two clean ``make signoff SIGNOFF_FLAGS=--record`` runs of cd61685 (build
f1 and build B) gave SIGNOFF PASS at the partition (26 checks) and the top
(28 checks) and byte-equal views, and ``signoff run --release`` on build f1
with the repository at 0e62a28 passed at both levels (27 and 29 checks,
``runs/excerpts/release101_route7_*.txt``). One own check failed in both:
flat timing missed hold at SS by 0.8 ps at ``snapshot[159]_reg/D``, in both
modes, behind the partition's Liberty view, which times paths out of the
partition on their late arcs (route-7 record). That miss stood in the
pending list, so those builds did not make the release. Their manifest is
kept as ``runs/excerpts/release101_route7_manifest.tsv``.
