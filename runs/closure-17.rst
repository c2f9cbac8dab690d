Record run R25: make signoff without an X server
================================================

On a machine without ``xvfb-run``, ``make signoff`` at commit eedfa3e
stopped before the flow started, so nothing was built or signed off. This
machine has no ``xvfb-run`` and no display, and gave the same lines:

.. code-block:: text

   signoff: xvfb-run is missing (Debian package xvfb), and the congestion picture needs it
   make: *** [flow/release.mk:43: signoff-tools] Error 1

The tool check was there for one picture, the router's congestion map.
OpenROAD fills that map only when its GUI is running, and in a batch
session ``gui::dump_heatmap`` fails:

.. code-block:: text

   [ERROR GUI-0072] "Routing Congestion" is not populated with data.

We tried the GUI on Qt's offscreen platform on a small routed block first.
``QT_QPA_PLATFORM=offscreen openroad -gui`` started without a display,
``gui::enabled`` returned 1, and the heat map was written (841 gcells).
Without that setting and without a display, Qt aborted at once (``could
not connect to display``, signal 6), so a broken set-up still fails loudly.
Since commit d8bdd40 the congestion picture runs this way and
``make signoff`` has no tool check of its own.

Run R25
-------

R25 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
d8bdd40 into an empty build folder, at 8 threads, under ``env -i`` with an
empty HOME and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
set. It exited 0 after 163 minutes: 65 to the GDS, 82 for the sign-off
command and 16 for the views, the project's checks and the pictures.

.. code-block:: text

   SIGNOFF PASS ragwort_dis: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   XCHECK PASS
   SCAN SHIFT PASS: 8 chains, 7202 flops, 3148 shift cycles
   congestion image: 49686 gcells, 0 over 100%, busiest 100%
   check-base-layers-cases: the check fails on the Activ box and the moved cell, and passes the metal-only change
   make signoff exit 0 after 163 min

The lock was compared (``lock: 2 of 2 items passed``). The design files
are those of R24, and R25 repeated R24 exactly. Every stage figure of the
flow, the timing ECO (97 cells, 202 nets, one round) and the 17 figures
that ``--record`` wrote are the same, so ``runs/signoff.csv`` did not
change. The three pictures are byte for byte those of R24
(``route-16.png``, ``placement-16.png`` and ``congestion-16.png``), so the
congestion map drawn on the offscreen platform is the one drawn under
``xvfb-run``, and no new picture is committed.

.. list-table:: R24 and R25
   :header-rows: 1

   * - Figure
     - R24 (716647c, ``xvfb-run``)
     - R25 (d8bdd40, offscreen)
   * - Setup WNS at ``5_groute`` and ``6_final``
     - -0.165, -0.362 ns
     - -0.165, -0.362 ns
   * - Setup at sign-off (slow)
     - +0.098044 ns
     - +0.098044 ns
   * - Hold at sign-off (fast)
     - +0.035507 ns
     - +0.035507 ns
   * - IR drop, VSS and VDD
     - 0.143%, 0.201%
     - 0.143%, 0.201%
   * - Power
     - 56.313 mW
     - 56.313 mW
   * - Mutants
     - 27 of 30
     - 27 of 30
   * - Congestion picture
     - 49,686 gcells, 0 over 100%
     - 49,686 gcells, 0 over 100%, same file

CI (``.ci/run``) passed at d8bdd40 on this machine in 27.9 minutes, with
an empty HOME: bench 16 of 16, coverage, and mutants 27 of 30.

Run R26 repeated R25's command at commit b71e024 on a second machine
that has no ``xvfb-run`` and no display. It exited 0 after 152 minutes with
SIGNOFF PASS (29 checks, lock compared), the project's checks passing,
``runs/signoff.csv`` unchanged, and the same three pictures byte for byte.
CI passed there at b71e024 in 26.3 minutes.

What was not changed or checked
-------------------------------

The commits of releases 2.0 and 2.1 still draw the picture under
``xvfb-run``, and 2.1's still looks for it before the flow, so rebuilding
those releases needs Debian's ``xvfb``. No release run was made, since the
design files did not change.
