Rebuild point of releases 1.4, 1.4.1 and 1.4.2
==============================================

Releases 1.4.1 and 1.4.2 got their hash files after their release commits, and no target checked release 1.4.2's.
Commit 6f574c2 adds that check (``make release-142``) to ``make signoff``, after release 1.4.2's change and before
its top's sign-off. Its ``make signoff`` therefore checks the layouts of all three releases against
``runs/release_1_4.sha256``, ``runs/release_1_4_1.sha256`` and ``runs/release_1_4_2.sha256``, and 6f574c2 is the
commit from which the three are rebuilt. The files that only make releases 1.4.1 and 1.4.2 left main after it.

Run z6 is the layout steps of that ``make signoff`` in a fresh clone of 6f574c2 with an empty ``build/``::

    make release-base release-141 release-142 NUM_CORES=4

It built release 1.4 from the RTL, both changes on it, and every hash matched (9 minutes)::

    sha256sum -c runs/release_1_4.sha256
    build/pcx_slice/final.def: OK
    build/pcx_slice/final.gds: OK
    build/pcx_top/final.def: OK
    build/pcx_top/final.gds: OK
    sha256sum -c runs/release_1_4_1.sha256 > build/eco2/pcx_slice/base.txt.new
    (build/eco2/pcx_slice/base.txt)
    build/eco/pcx_slice/final.def: OK
    build/eco/pcx_slice/final.gds: OK
    build/eco/pcx_top/final.gds: OK
    sha256sum -c runs/release_1_4_2.sha256
    build/eco2/pcx_slice/final.def: OK
    build/eco2/pcx_slice/final.gds: OK
    build/eco2/pcx_top/final.gds: OK

Run x12 is the same check in that clone against a copy of ``runs/release_1_4_2.sha256`` with one digit of the slice
DEF's hash changed (``822e6885`` to ``822e6886``). It failed as it should::

    make release-142 RELEASE_142_HASHES=bad_142.sha256
    build/eco2/pcx_slice/final.def: FAILED
    build/eco2/pcx_slice/final.gds: OK
    build/eco2/pcx_top/final.gds: OK
    sha256sum: WARNING: 1 computed checksum did NOT match
    make: *** [flow/eco2_layout.mk:26: release-142] Error 1

z6 ran the layout steps only. Sign-off of the three releases stands on their earlier runs (z5, z5b, g13, g14), whose
layouts carry the same hashes.
