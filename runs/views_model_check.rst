=====================================================
Hand-off views of r09's routed block and their models
=====================================================

We built the hand-off views from a copy of r09's routed database, ``6_final``
of the flow at commit 0115218, which is the database that sign-off judged in
r09. No release database exists yet, so this is a trial of ``make views``
without its ``eco`` step. We ran sign-off's extraction of that database first,
then the views target on it at 4 threads. ``VIEWS_DATABASE`` names the copy
relative to ``build/txbf``, as sign-off's ``database`` variable does:

.. code-block:: text

   make views-parasitics VIEWS_DATABASE=<copy>/6_final VIEWS_PARASITICS=<folder>
   make views-files VIEWS_DB=<copy>/6_final.odb VIEWS_GDS=<copy>/6_final.gds \
     VIEWS_NETLIST=<copy>/6_final.v VIEWS_PARASITICS=<folder> VIEWS=<views> VIEWS_WORK=<work>

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - sign-off extraction
     - 10.1
     - parasitics PASS, 90,355 loaded nets, SS, TT and FF written, the same but for the date line
   * - abstract and pin table
     - 0.6
     - ``txbf.lef`` (72 kB), 427 signal and 2 supply pins
   * - scan description
     - 0.1
     - 8 chains, 7,759 flops, longest 1,086
   * - constraints, both modes
     - 8.2
     - ``sta`` read each alone with the sign-off slack, see below
   * - timing models, SS, TT and FF
     - 8.5
     - ``txbf_ss.lib``, ``txbf_tt.lib``, ``txbf_ff.lib`` (333 kB each)
   * - read-back and model check
     - 0.3
     - both passed

.. code-block:: text

   views: txbf_func.sdc read alone, max slack -18.222 ps at SS as with the sign-off constraints
   views: txbf_func.sdc read alone, min slack -1.989 ps at SS as with the sign-off constraints
   views: txbf_shift.sdc read alone, max slack 5470.005 ps at SS as with the sign-off constraints
   views: txbf_shift.sdc read alone, min slack -1.667 ps at SS as with the sign-off constraints
   PASS views_model_check: setup and hold of the model within 0.9 ps of flat timing at every port (ss, tt, ff)
   PASS views: 427 signal pins and 2 supply pins agree with the database (LEF and GDS in KLayout, LEF in
   OpenROAD, netlist, txbf_ss.lib, txbf_tt.lib, txbf_ff.lib, txbf_func.sdc, txbf_shift.sdc)

The functional constraints gave the worst slack of r09's sign-off within
0.1 ps at all three corners (setup -18.2, +226.7 and +283.8 ps, hold -2.0,
+3.2 and +1.1 ps at SS, TT and FF). ``make views-bad`` showed the read-back check failing on a
small abstract with a pin on the wrong layer and M8 blocked, and a GDS with a
pin moved by one pitch and one label renamed.

Models against flat timing
--------------------------

Each model was written by an OpenROAD run of its own corner from the
functional constraints without the input driver and with ``scan_en`` free, on
the same SPEF. The flat figures are ``report_checks`` on the same database, SPEF and
corner, taken the way ``write_timing_model`` takes them: the input at time 0
against the clock at its pin, the output at 10 fF. The model leaves out the
5% derates, so the flat figures are given with and without them. Figures are
in ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Corner
     - Model
     - Flat
     - Flat, 5% derates
   * - ``tone_data[0]``
     - setup
     - SS
     - -162.0
     - -162.1
     - -138.1
   * - ``tone_data[0]``
     - hold
     - FF
     - 150.7
     - 150.7
     - 164.8
   * - ``chain_ready``
     - setup
     - SS
     - -106.7
     - -106.7
     - -80.0
   * - ``chain_ready``
     - hold
     - FF
     - 154.3
     - 154.4
     - 168.7
   * - ``s_axi_wdata[0]``
     - setup
     - SS
     - -199.5
     - -199.3
     - -175.9
   * - ``s_axi_wdata[0]``
     - hold
     - FF
     - 155.1
     - 155.1
     - 168.5
   * - ``tone_ready``
     - clock to output
     - SS
     - 609.7
     - 610.9
     - 641.4
   * - ``chain_data[0]``
     - clock to output
     - SS
     - 473.0
     - 498.5
     - 523.5
   * - ``chain_data[0]``
     - clock to output
     - FF
     - 281.6
     - 296.6
     - 311.5
   * - ``scan_out[7]``
     - clock to output
     - SS
     - 509.8
     - 525.0
     - 551.3

Over every port, setup and hold of the models lay within 0.9 ps of flat
timing at all three corners (254 inputs with paths). The clock-to-output arcs
of the 164 outputs were short of flat timing by 0.7 to 40.2 ps, most at
``scan_out[2]`` (40.2 ps at SS, 36.3 ps at FF).

``write_timing_model`` builds each clock-to-output table from the port's
driver: the arrival at the pin with no load, plus the driver's delay at each
load of the table less its delay into the pin's own wire. The wire from the
driver to the pin slows with the load as well, and the table leaves that
out. ``chain_data[0]`` is driven by ``output285``, a ``BUFx2`` at x = 209 um,
55 um from its pin on the east edge:

.. code-block:: text

   LOAD 0    7.98   54.86   39.81  461.22 ^ output285/Y (BUFx2_ASAP7_75t_L)
                    57.63    6.62  467.84 ^ chain_data[0] (out)
   LOAD 10  17.98  121.10   56.26  477.68 ^ output285/Y (BUFx2_ASAP7_75t_L)
                   134.25   20.85  498.52 ^ chain_data[0] (out)
   LOAD 40  47.98  321.65  100.57  521.99 ^ output285/Y (BUFx2_ASAP7_75t_L)
                   368.42   64.24  586.23 ^ chain_data[0] (out)

The integration notes therefore ask the SoC to time the boundary paths flat,
or to allow for the difference on the outputs. A port buffer placed at its
pin would remove most of it.

In the first attempt the parasitics were read before the constraints. The
timer keeps each net's reduced model from the parasitics, which a later
``set_load`` does not reach, so the model's tables were built on arrivals that
still held the constraints' 10 fF. The clock-to-output arcs then came out
above flat timing instead:

.. list-table::
   :header-rows: 1

   * - Port at SS
     - Flat
     - Model before
     - Model after
   * - ``chain_data[0]``
     - 498.5
     - 503.7
     - 473.0
   * - ``tone_ready``
     - 610.9
     - 638.1
     - 609.7
   * - ``fb_ready``
     - 559.2
     - 584.0
     - 557.9

``flow/views.tcl`` now clears the output loads and then reads the
parasitics, writes the model, and reads the parasitics again with the 10 fF
for the flat figures.

Paths between the clocks
------------------------

The run that resolved the functional constraints also wrote the worst slack
of the paths between the two clocks, which the SoC's skew between the clock
pins comes out of:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, core to AXI
     - Setup, AXI to core
     - Hold, core to AXI
     - Hold, AXI to core
   * - SS
     - +125.2
     - -13.8
     - +73.3
     - +124.6
   * - TT
     - +324.1
     - +274.4
     - +48.3
     - +82.4
   * - FF
     - +433.5
     - +408.5
     - +37.9
     - +51.2

Views of r10's routed database
------------------------------

``make views-parasitics VIEWS_DATABASE=6_final`` and ``make views-files
VIEWS_DATABASE=6_final VIEWS_NETLIST=build/txbf/results/asap7/txbf/base/6_final.v``
at commit 3d69cc0 built the views of r10's ``6_final`` in about 28 minutes and
read every one back.

.. code-block:: text

   PASS views: 427 signal pins and 2 supply pins agree with the database (LEF and GDS in KLayout, LEF in OpenROAD, netlist, txbf_ss.lib, txbf_tt.lib, txbf_ff.lib, txbf_func.sdc, txbf_shift.sdc)

.. list-table:: Views of r10's ``6_final``
   :header-rows: 1

   * - View
     - Size
   * - ``txbf.gds``
     - 126.0 MB
   * - ``txbf.lef``
     - 72 kB
   * - ``txbf.v``
     - 14.1 MB
   * - ``txbf_ss.spef``, ``txbf_tt.spef``, ``txbf_ff.spef``
     - 142.5 MB each
   * - ``txbf_ss.lib``, ``txbf_tt.lib``, ``txbf_ff.lib``
     - 332 to 333 kB each
   * - ``txbf_func.sdc``, ``txbf_shift.sdc``
     - 193 kB, 186 kB
   * - ``txbf_scan.rst``, ``txbf_scan_order.tsv``
     - 2.8 kB, 363 kB

Against flat timing of the same database the models' setup and hold stay
within 0.8 ps at all 254 timed inputs and every corner. Clock to output is
again optimistic on the ports whose buffer stands far from its pin, by up to
38.4 ps at SS (``chain_data[9]``), 26.7 ps at TT and 20.4 ps at FF.

.. list-table:: Worst slack between the two clocks in r10, ps
   :header-rows: 1

   * - Corner
     - Setup, core to AXI
     - Setup, AXI to core
     - Hold, core to AXI
     - Hold, AXI to core
   * - SS
     - +128.6
     - +1.5
     - +64.3
     - +112.7
   * - TT
     - +331.4
     - +295.8
     - +40.4
     - +69.0
   * - FF
     - +439.1
     - +441.3
     - +30.1
     - +38.7

Not run or not checked
----------------------

* The views of a release database, since none exists yet, and ``make views``
  as a whole with its ``eco`` step. The views of release 1.0, r11's routed
  database, and their model check are recorded in runs/r11_release.rst.
* A timing run of an SoC top with the models, and the models' use by a
  commercial tool.
* The GDS's eight ``fakeram_256x128`` cells are empty, because the kit has no
  layout for the macro. The read-back check compares pins only.
