Sixth pass (stopped in detailed routing)
========================================

One ``make signoff`` from a clean clone of 15a0c61, on 12 threads. The
machine was restarted while it was in detailed routing, which ended the run,
and the build folder (kept outside the checkout, under ``/var/cache``) did
not survive the restart. The figures below were read from the run's log and
reports while it ran; neither the log nor the databases can be read again.
No figure here comes from sign-off.

Functional mode at SS, flow constraints:

=========================== ========= ========= ======== ==========
stage                       WNS (ps)  TNS (ns)  hold     other
=========================== ========= ========= ======== ==========
placement (repaired)        -41.9     -6.2      n/a      86,177 cells
clock tree, hold repaired   -24.4     -0.93     +12.0 ps
global route, repaired      -28.5     -1.58     +10.0 ps 3,797 edges over
=========================== ========= ========= ======== ==========

- The placement gave the same figures as ``pbuf`` (8 threads), so the
  placement does not depend on the thread count here.
- Global route overflowed by 3,700 edges before its repair and 3,797 after
  it; the repair added 176 hold buffers, and the tree stage left 1,954 clock
  nets.
- Detailed routing's first pass ended with 32,426 markers after 21 minutes,
  in line with the fifth pass (32,323). The run stopped during the second
  pass.

The placement's worst paths (the release room and the tag outcome beside
the lanes' data paths) led to the RTL change in ``register_copies.rst``, and
the seventh pass, from the commit with that change, replaces this one.
