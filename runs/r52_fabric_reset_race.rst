============================================
r52: Fabric Reset Against a Register Write
============================================

A fabric reset placed 400 ps after a register write's request edge, inside
the 470 ps input budget of ``fab_rst_n``, cleared the request fields
(``reg_write``, ``reg_addr``, ``reg_wdata``) at the next fabric edge. The
core synchronizes the request level and ``fab_rst_n`` separately, so it can
see the request a core cycle before the reset and take its write strobe
after the fields have begun to change, each bit over a path of its own
length.

``make reset-race`` runs a timed Icarus bench of the register file and the
core registers (``tests/reset_race``): paths of 100 ps (address bits 5 to
1, write data) and 900 ps (address bit 0, write flag) from the fields to the
core, a word write of 7 to ``ERROR`` with every error bit set, and 48 core
clock phases 25 ps apart, each with the reset and without it. A pass needs
``CTRL.ENABLE`` at 1, ``ERROR`` cleared by a completed write or kept by a
dropped one, and every write strobe taking the fields as sent.

On the RTL of commit 8e9a424 the bench failed::

    with fabric reset  FAIL  48 phases, 9 completed, 33 dropped, 6 failed
        phase offset 250 ps: strobes 1, wrong fields 1, CTRL.ENABLE 0, ERROR 111
    without reset      PASS  48 phases, 48 completed, 0 dropped, 0 failed
    fabric_reset_race: 2 s, FAIL

The register file now leaves the request fields and the write data out of
its reset and loads them only outside it. At commit 78611e3::

    with fabric reset  PASS  48 phases, 15 completed, 33 dropped, 0 failed
    without reset      PASS  48 phases, 48 completed, 0 dropped, 0 failed
    fabric_reset_race: 2 s, PASS

The TCK side's request fields keep their reset: the core copies them at most
four core cycles after ``test_req`` rises, and a TCK reset clears them no
earlier than the next ``tck`` edge, 40 ns later.

The other checks were run on the mended RTL (commit 1305779):

==============================================  ==========================================
Check                                           Result
==============================================  ==========================================
``make reset-x-top``                            PASS, every control output known
``make bench-top`` (lock, design, bench,        PASS, 17 bench items; the known AHB idle
mutants, coverage)                              error survivor only
``make top-lockstep``, release 1.0 as released  FAIL, 499 samples of ``prim_ready`` in the
                                                resets test
``make top-lockstep``, release 1.0 with the     PASS, 12 tests, 0 mismatches in 1,494,364
mend (commit 2d6b145)                           ``core_clk`` samples
==============================================  ==========================================

The resets test writes 0 to ``CTRL`` with a fabric reset in each cycle of
the handshake. Release 1.0 turned some of these writes into a write of its
cleared fields, which left ``CTRL`` at 1, while the mended top completes
them, so ``prim_ready`` stays low until the bench sets ``CTRL`` again. The
lockstep's reference therefore carries the same mend
(``tests/lockstep/release10_fabric_reset.patch``). A patch altered so that
it no longer applies fails the lockstep before its build.

Not run here: the gate-level checks and the layout of the mended top, which
come from the top's release 1.1 build.
