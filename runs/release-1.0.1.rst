Release 1.0.1
=============

Release 1.0.1 of Hiiumaa-ASE is made from two clean builds of cd61685
(run route-7), each one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build folder and an empty home, side by side on one
machine: build f1 and build B, at paths of different length. Both gave the
same databases at every stage and the same hand-off views
(``runs/excerpts/route7_repeat.txt``).

The design is not signed off. Both builds pass sign-off at both levels,
and every own check but flat timing, which misses hold at SS by 0.8 ps at
``snapshot[159]_reg/D`` in both modes. That miss stands in the pending
list with its cause (the route-7 record).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``spray_core``
     - ``hiiumaa``
   * - ``make signoff``, build f1
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS, 28 checks
   * - ``make signoff``, build B
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS, 28 checks
   * - own checks, both builds
     - all pass but ``flat-timing`` (hold at SS, -0.8 ps)
     -
   * - ``signoff run --release``, build f1
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks

The release runs read build f1 with the repository at 0e62a28, which adds
to cd61685 only the sign-off record from the ``--record`` runs
(``runs/signoff.csv``) and the pending list. The verdict is PASS with the
pending row for flat timing in place, since that row names one of the
project's own checks, which the command does not run. The release bars of
the command are met, and the design is still not signed off. Not
applicable at both levels: lock (the runs were made in a clone outside the
project's workspace), frozen, antenna, rebuilt and faults; in the partition
also levels and goals. ``signoff lock`` in the workspace passes. The check
lines are in ``runs/excerpts/release101_*.txt``.

Views
-----

``make handoff`` wrote these views in each build, with a manifest naming
run cd61685. The two manifests give equal SHA-256 for all 18 views. The
table is copied from build f1's manifest, which is kept as
``runs/excerpts/release101_manifest.tsv``. SPEF and GDS carry no dates, and
the SDC files are written without a time stamp. Both builds ran on one
machine, and no build on another machine has been compared.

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
     - ``e0631f58f8983ab48da0bbbf87186703ad552129644142bf3858c59700864bb2``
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
     - ``257af6c0e86afb03250d0c4e45e21ccbaa27d003f4010f371205d58eab4b53a7``
   * - ``hiiumaa_tt.lib``
     - hiiumaa
     - liberty
     - tt
     - func
     - ``2443c2265487ee5e315b6e93ce85dddb627ecb7bb027ceac37d964f2395b0a9f``
   * - ``hiiumaa_ff.lib``
     - hiiumaa
     - liberty
     - ff
     - func
     - ``0a018cb59897a2345bdbe07c7feacadee626f266ee54159c3f6ec70a21005ce9``
   * - ``hiiumaa.v``
     - hiiumaa
     - verilog
     - 
     - 
     - ``9c4467492979596ab77034c224f420a109c13efdc47e98017f75fb93e21d7042``
   * - ``hiiumaa.spef``
     - hiiumaa
     - spef
     - 
     - 
     - ``9cb6c36ce579908fc12808fd8382709d8053a159dab23bb6ce91864fd4418eff``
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
