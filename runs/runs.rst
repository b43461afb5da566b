Runs
====

Each row is one run of the flow. WNS and TNS are setup figures at SS with
5% derates and 30 ps of uncertainty. Hold, overflow and DRC figures appear
once the clock tree and routing exist. Each run that decided something has
its own record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-1
     - spray_core
     - placement
     - +159
     - 0
     -
     -
     -
     - 4,023
   * - place-1
     - hiiumaa
     - placement
     - +231
     - 0
     -
     -
     -
     - 5,965
   * - place-2
     - spray_core
     - placement
     - +114
     - 0
     -
     -
     -
     - 3,443
   * - place-2
     - hiiumaa
     - placement
     - +201
     - 0
     -
     -
     -
     - 5,970
   * - route-1
     - spray_core
     - final, extracted
     - +31
     - 0
     - +4.8
     - 0
     - 0
     - 3,979
   * - route-1
     - hiiumaa
     - final, extracted
     - +145
     - 0
     - -68.0
     - 0
     - 0
     - 7,357
   * - route-2
     - spray_core
     - final, extracted
     - +39
     - 0
     - +1.3
     - 0
     - 0
     - 3,926
   * - route-2
     - hiiumaa
     - final, extracted
     - +15
     - 0
     - -17.3
     - 0
     - 0
     - 7,381
   * - route-3
     - spray_core
     - final, extracted
     - +36
     - 0
     - +3.2
     - 0
     - 0
     - 3,905
   * - route-3
     - hiiumaa
     - final, extracted
     - +29
     - 0
     - -0.1
     - 0
     - 0
     - 7,552
   * - route-4
     - spray_core
     - final, extracted
     - +38
     - 0
     - +4.8
     - 0
     - 0
     - 3,902
   * - route-4
     - hiiumaa
     - final, extracted
     - +68
     - 0
     - +4.3
     - 0
     - 0
     - 7,537
   * - route-5 (first top build)
     - hiiumaa
     - final, extracted
     - +53
     - 0
     - +6.9
     - 0
     - 0
     - 7,493
   * - route-5
     - spray_core
     - final, extracted
     - +19
     - 0
     - +1.8
     - 0
     - 0
     - 3,900
   * - route-5
     - hiiumaa
     - final, extracted
     - +52
     - 0
     - +2.9
     - 0
     - 0
     - 7,499
   * - route-6
     - spray_core
     - final, extracted
     - +47
     - 0
     - +2.8
     - 0
     - 0
     - 3,903
   * - route-6
     - hiiumaa
     - final, extracted
     - +73
     - 0
     - +7.2
     - 0
     - 0
     - 7,530
   * - route-7
     - spray_core
     - final, extracted
     - +41
     - 0
     - +5.2
     - 0
     - 0
     - 3,902
   * - route-7
     - hiiumaa
     - final, extracted
     - +57
     - 0
     - +2.7
     - 0
     - 0
     - 7,517
   * - route-8
     - spray_core
     - final, extracted
     - +41
     - 0
     - +5.2
     - 0
     - 0
     - 3,902
   * - route-8
     - hiiumaa
     - final, extracted
     - +57
     - 0
     - +2.4
     - 0
     - 0
     - 7,519
   * - route-9
     - spray_core
     - final, extracted
     - +41
     - 0
     - +5.2
     - 0
     - 0
     - 3,902
   * - route-9
     - hiiumaa
     - final, extracted
     - +57
     - 0
     - +2.4
     - 0
     - 0
     - 7,519
   * - route-10
     - spray_core
     - final, extracted
     - +41
     - 0
     - +5.2
     - 0
     - 0
     - 3,902
   * - route-10
     - hiiumaa
     - final, extracted
     - +63
     - 0
     - +5.8
     - 0
     - 0
     - 7,528
   * - route-11
     - spray_core
     - final, extracted
     - +41
     - 0
     - +5.2
     - 0
     - 0
     - 3,902
   * - route-11
     - hiiumaa
     - final, extracted
     - +63
     - 0
     - +5.8
     - 0
     - 0
     - 7,528
