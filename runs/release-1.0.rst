Release 1.0
===========

Release 1.0 of Hiiumaa-ASE is the route-6 build B (a clean clone of
1eb1be0, see the route-6 record). ``signoff run --release`` ran at both
levels on that build, with the repository at 63b876d, which differs from
1eb1be0 only in the README, the run records and an empty pending list.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``spray_core``
     - SIGNOFF PASS, 27 checks passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, goals, faults
   * - ``hiiumaa``
     - SIGNOFF PASS, 29 checks passed; not applicable: lock, frozen,
       antenna, rebuilt, faults

The release runs were made in a clone outside the project's workspace, so
``lock`` had nothing to compare there. ``signoff lock`` in the workspace
passes (0 of 2 locked files missing or changed).

Views
-----

``make handoff`` wrote these views from the final databases of the build,
with its manifest (``build/handoff/manifest.tsv``) naming run bbb02af, the
commit that the build had reached when the hand-off ran. Nothing built is
committed. The integration notes describe each view.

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
     - ``8a6d96554eee2491738f23c679c07001da8547531b9868d5f9923ac999a8b6e8``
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
     - ``e10aba201643b6949f086af7760c459d38f050880d6ab4a1e1c522e87295bd98``
   * - ``spray_core_tt.lib``
     - spray_core
     - liberty
     - tt
     - func
     - ``288ec61697a50fe2460f33b1490875e18c58ad09d70a3542025da816a6788a58``
   * - ``spray_core_ff.lib``
     - spray_core
     - liberty
     - ff
     - func
     - ``bdfe70f68e45cd70782005029504b57a7e17716ec8670240023c55d69a1d02d7``
   * - ``spray_core.v``
     - spray_core
     - verilog
     -
     -
     - ``f3dfe760394715a9194754676ee5880bb1a9fe0089712bb62dc4785f2cb2670a``
   * - ``spray_core.spef``
     - spray_core
     - spef
     -
     -
     - ``e6cc777b7b12c53e83435259f94a004693094609e81ccf0efbbbe6427e30d2fc``
   * - ``spray_core.sdc``
     - spray_core
     - sdc
     -
     - func
     - ``daacde246df68d6d01e07bed04d733ab33825cf9c6ab2e250cda143ea4d5e526``
   * - ``spray_core_shift.sdc``
     - spray_core
     - sdc
     -
     - shift
     - ``6e281e8350cf2037ea87ddf5a45a1f3784376b3103064d62535813d7a8b0ce24``
   * - ``hiiumaa.gds``
     - hiiumaa
     - gds
     -
     -
     - ``87051044a4e516d5d68392e8a6de3b3708e29d10c7d621ede8a4c530845364a6``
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
     - ``14f8060da185401abdcb256ce8f872df4685f5961610968e9e536f3d82302001``
   * - ``hiiumaa_tt.lib``
     - hiiumaa
     - liberty
     - tt
     - func
     - ``db8f1a3377321aa2f81e5a83bd3e67b3f73adcc8ab5bfeca9e7941b715f4bfc5``
   * - ``hiiumaa_ff.lib``
     - hiiumaa
     - liberty
     - ff
     - func
     - ``bf46e221ea48879dfbf41efc4e584baf69af979bb81cfc9154bdd97c849ff9cf``
   * - ``hiiumaa.v``
     - hiiumaa
     - verilog
     -
     -
     - ``ab338b9ddd0c1473a655da6b0a76cd112852d19fd8a0c862929a4c2158f8d8b7``
   * - ``hiiumaa.spef``
     - hiiumaa
     - spef
     -
     -
     - ``3811a48242a0d05a4880f0cb4a9b33d8eac61fc11d58a0a1a1a0faccea5e0f72``
   * - ``hiiumaa.sdc``
     - hiiumaa
     - sdc
     -
     - func
     - ``73dbcfcb277d2c203223317c5f98608eef38c8e56054b18e29521b85a9b5a6ae``
   * - ``hiiumaa_shift.sdc``
     - hiiumaa
     - sdc
     -
     - shift
     - ``8533dcb113a7623c2adb771e88c92aecbd3d54c4c8942217a0889a79913abe27``

Clean rebuild
-------------

The 1.0 views cannot be rebuilt. A fresh clone of 898c8ef, with an empty
build folder and an empty home, did not reach sign-off in one
``make signoff``:

- The partition built to a final database other than build B's: 95.0 ps of
  core clock skew at SS after the tree, 28,338 routed cells and
  3,911.8 um2 (build B: 28,214 and 3,902.8), setup +32.4 ps. Its final
  stage printed a hold slack of -0.0 ps and went on.
- ``signoff run`` on that database failed hold at FF in both modes by
  1.5 ps, from ``scan_in[3]`` to ``u_chunker.u_ids.entry[0][7]_reg/SI``,
  one endpoint of 9,490.
- The top's clock tree stage stopped with ODB-1200: the write and read
  clock pins of ``u_tracker.gen_bitmap[5].u_bitmap_bank.u_macro`` had been
  given leaves on two different nets, and the one buffer meant for both
  could not be inserted.

Release 1.0.1 (``runs/release-1.0.1.rst``) follows from the fixes of
these faults.
