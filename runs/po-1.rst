.. ======================================================================
.. po-1.rst    First cells of the top's ports in release 1.1
.. ======================================================================

=====================================================
po-1: First cells of the top's ports in release 1.1
=====================================================

1. Run
======

The final top's Liberty of release 1.1 missed its model check at SS at
``scan_in[3]`` (hold +25.8 ps) and ``ring_in_data[5]`` (setup -25.8 ps)
against 25 ps (run ms-9). This run lists, for every port of both routed
tops of run ms-9 after their ECOs, the cells on the port's net, each
one's distance from the pin, the net's capacitance in sign-off's SS
extraction (``parasitics/SS.spef`` of each top's sign-off folder) and the
stage database in which the cell first stands on that net. The listing
is ``flow/checks/port_cells.tcl`` on each database, and the table is
``flow/checks/port_cells.py`` with one ``--stage`` listing for each of
3_2 to 6_final and the ECO. The whole tables are committed beside this
record (``po-1/final_top.txt`` and ``po-1/base_top.txt``), generated with
the command in their first lines.

The check applies the rule that release 1.1.1 sets for the final top
(final revision section 7.6): each port but the clocks meets exactly one
cell within 5 um of its pin, a buffer at an input and a buffer, flop or
tie cell at an output, and its net stays under 2 fF. The reserved
descriptor bits 111:100 are unread and have no cell (interface section
3).

2. Results
==========

Both tops miss the rule at most of their ports, by the same causes.

=======================================  ===================  ===================
Cause (stage where the cell joined)      Final top, ports     Base top, ports
=======================================  ===================  ===================
hold cell at the pin (4_cts)             101                  102
hold cell at the pin (ECO)               2                    0
stitch's scan_out buffer keeps a load    9                    9
(3_5_place_dp)
port buffer placed far (3_3_place_gp)    8                    10
slew buffer far on the port net (ECO)    1                    3
ports judged, missed                     176, 121             176, 124
farthest first cell                      143.90 um            169.41 um
largest port net                         28.43 fF             35.37 fF
=======================================  ===================  ===================

The ports of the model check's miss are the largest loads of the final
top. Their buffers were inserted by ``buffer_ports`` in global placement
(``[INFO RSZ-0027] Inserted 123 BUFx2_ASAP7_75t_R input buffers``) and
placed there, and no later stage moved them:

===================  ==========  =================  ===========  =========
Port                 Cell        3_3_place_gp (um)  Routed (um)  Net (fF)
===================  ==========  =================  ===========  =========
``scan_in[3]``       input162    142.9              143.82       28.43
``ring_in_data[5]``  input152    139.4              139.67       27.01
``scan_in[2]``       input161    143.1              143.90       24.35
``ring_in_data[1]``  input148    120.6              120.38       15.08
``ring_in_data[2]``  input149    141.0              141.29       12.57
===================  ==========  =================  ===========  =========

The placer is free to put a port buffer anywhere on the straight line
from the pin to its loads, since the wire length is the same there. In
the base the same buffers of ``scan_in[3]`` and ``ring_in_data[5]`` came
to rest 2.77 and 2.35 um from their pins, while ``scan_in[2]`` carries
21.70 fF (108.26 um) and ``ring_out_data[6]`` 35.37 fF behind a long-wire
buffer of ``repair_design``. The figure therefore moves with each
placement.

The hold cells come from the tree stage's repair (``[INFO RSZ-0032]
Inserted 1264 hold buffers`` in the final top), which buffers a port net
ahead of its input buffer. ``desc_data[0]`` reaches ``hold2880``
(HB4xp67) 0.92 um from its pin in the final top. Such a port is short,
but the delay cell stands between the pin and the port's buffer. The
stitch's buffer at each ``scan_out`` port (``place_post.tcl``) drives the
port net, on which the chain's last flop also fed its functional loads,
so that net reaches up to 91.29 um into the top (``scan_out[1]``).

3. Fix
======

The final top's own hook after detailed placement
(``flow/flow_classifier/place_ports.tcl``) runs the stitch and then gives
every port but the clocks exactly one cell. An input's single buffer, an
output's driving buffer or a constant output's tie cell is kept, and a
port with any other cell gets a new BUFx4 with the former cells behind it.
Loads beside an output port take their signal ahead of its buffer. Each
cell is set at its pin and legalized, then locked, and its port net is
marked dont_touch, so that no later repair buffers the net and hold
repair puts its delay behind the cell. The cells themselves are not
dont_touch, because ``repair_design`` then refuses to buffer the net into
an output buffer (``[ERROR RSZ-3006] Failed to insert buffer before loads
for net net178``, first attempt). The base's top stays as released.

On the final top of run ms-9 rebuilt from placement with the hook, every
port met its cell within 1.58 um after placement (176 port cells, none
new), and again after the tree, whose repair inserted 1,264 hold cells as
in ms-9. Global route ran without overflow and inserted 80 hold cells
(77 in ms-9). The rebuild was stopped in detailed routing, and the
release run (run ms-10) built the top again from the committed scripts.

4. Not done
===========

The base top's port cells are not changed, because its layout stays as
released. The check is not part of the base's own checks and fails on
it as shown above.
