=============
Run records
=============

Each row is one run of the flow on the full-size design, newest last. Timing
is at the slow corner (SS, 0.63 V, 100 C) as the flow's own stage reports give
it, with estimated parasitics up to global route. Hold is the worst hold slack
over the slow and fast corners. Area is the standard-cell area at the last
stage reached, without the banks (20 x 688 um2). A record of each run that
decided something is linked from the first column.

============================== ======== ============ ========== ========= ======== ========= ===== ============
Run                            Commit   Stage        WNS (ps)   TNS (ps)  Hold     Overflow  DRC   Cell area
                                                                          (ps)                     (um2)
============================== ======== ============ ========== ========= ======== ========= ===== ============
`cts-hold`_ (NEIGHBORS 20)     d29ee21  CTS failed   +68.4 (a)  0 (a)     n/a      n/a       n/a   8,931 placed
`first-grt`_ (NEIGHBORS 16)    0b43d10  global route -28.9      -200      -25.7    0         n/a   10,325
`first-grt`_, second try       01c6f94  global route -24.1      -169      -7.2     0         n/a   10,104
`first-route`_                 01c6f94  GDS          +15.8 (b)  0 (b)     -16.0    0         0 (c) 10,104
`second-grt`_                  3d820c7  global route +0.8       0         +9.4     0         n/a   10,039
`grid-ir`_ (first pass, grid)  5087f3f  IR analysis  n/a        n/a       n/a      n/a       n/a   n/a
`third-pass`_, first try       5087f3f  GRT stopped  n/a        n/a       n/a      n/a       n/a   n/a
`third-pass`_                  87b575b  global route +0.8       0         +11.9    0         n/a   10,133
`third-pass`_                  87b575b  GDS          +36.3 (b)  0 (b)     -10.2    0         0 (c) 10,133
`third-pass`_, ECO reroute     dcc99c5  ECO stopped  n/a        n/a       n/a      n/a       n/a   n/a
`third-pass`_, ECO swap        50fe39b  GDS          +36.3 (b)  0 (b)     +2.4     0         0 (c) 10,133
`eco-swaps`_ (copy, tighter)   82b6cd6  ECO          +0.4 (d)   0 (d)     +0.4 (d) n/a       n/a   10,133
`eco-swaps`_ (copy, make)      cc733b6  GDS          +36.3 (b)  0 (b)     +2.4     0         0 (c) 10,133
`repeat`_ (release try)        cc733b6  DRT stopped  n/a        n/a       n/a      n/a       n/a   n/a
`release-candidate`_           eee98af  sign-off     +35.3 (b)  0 (b)     +1.8     0         0 (c) 9,954 (e)
`release-candidate`_, views    ba98ddd  sign-off     +35.3 (b)  0 (b)     +1.8     0         0 (c) 9,954 (e)
`release-1.0`_                 5d5ee8e  sign-off     +35.3 (b)  0 (b)     +1.8     0         0 (c) 9,954 (e)
`functional-eco`_ (1.1, f)     5b323fb  sign-off     +35.0 (b)  0 (b)     +1.2     0         27    10,017 (e)
`functional-eco`_, make run    041c3ba  sign-off     +35.0 (b)  0 (b)     +1.2     0         0 (c) 10,017 (e)
`release-1.1`_                 621fa4f  sign-off     +35.0 (b)  0 (b)     +1.2     0         0 (c) 10,017 (e)
`metal-eco`_ (1.2)             8ac07ae  sign-off     +35.0 (b)  0 (b)     +1.2     0         0 (c) 10,017 (e)
`release-1.2`_                 2418827  sign-off     +35.0 (b)  0 (b)     +1.2     0         0 (c) 10,017 (e)
`vt-eco`_ (1.3)                d8e2224  sign-off     +37.1 (b)  0 (b)     +4.8     0         0 (c) 10,017 (e)
`port-rules`_ (1.4)            0698762  global route +5.2       0         >= 0     0         n/a   10,228
`port-rules`_ (1.4)            0698762  DRT stopped  n/a        n/a       n/a      n/a       6 (c) n/a
`port-rules`_, second route    3be608f  sign-off     +48.6 (b)  0 (b)     +0.9     0         0 (c) 10,049 (e)
============================== ======== ============ ========== ========= ======== ========= ===== ============

(a) placement with ideal clocks; the clock tree stage stopped.
(b) parasitics extracted from the routed layout.
(c) markers of the detailed router.
(d) with 85 ps setup and 10 ps hold uncertainty in place of 30 and 8 ps.
(e) as the sign-off measures it, without taps.
(f) DRC is the corner-to-corner markers of sign-off's routing check; the router's own count was 0.

.. _cts-hold: cts-hold.rst
.. _first-grt: first-grt.rst
.. _first-route: first-route.rst
.. _second-grt: second-grt.rst
.. _grid-ir: grid-ir.rst
.. _third-pass: third-pass.rst
.. _eco-swaps: eco-swaps.rst
.. _repeat: repeat.rst
.. _release-candidate: release-candidate.rst
.. _release-1.0: release-1.0.rst
.. _functional-eco: functional-eco.rst
.. _release-1.1: release-1.1.rst
.. _metal-eco: metal-eco.rst
.. _release-1.2: release-1.2.rst
.. _vt-eco: vt-eco.rst
.. _port-rules: port-rules.rst

Records of check runs that are not flow runs: `own-checks-bad-inputs
<own-checks-bad-inputs.rst>`_ (each own script on a bad input),
`bench-bad <bench-bad.rst>`_ (the bench's reset checks on a bad design and a
bad stimulus) and `bank-table.txt <bank-table.txt>`_ (the bank table report).
