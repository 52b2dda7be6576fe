Hold at FF: the flow's view against sign-off's
===============================================

Four runs in a row missed hold at FF on a few scan inputs, although the flow
had repaired every endpoint to its margin at global route. We measured where
the difference comes from on the two runs whose databases were still at hand,
rel-1 and route-2. ``scripts/hold_correlation.sh`` times every hold endpoint
under 15 ps at FF in three views of the same run and joins them:

* sign-off's view of the final layout (SS, TT and FF libraries with sign-off's
  clock-gate arcs, one corner loaded, the extracted SPEF),
* the flow's libraries and corners on the same SPEF,
* the flow's view at global route (``5_1_grt.odb``, routed again globally and
  estimated as ``flow/route_global.tcl`` does).

The tables are ``hold_endpoints_rel-1.csv`` (1,395 endpoints) and
``hold_endpoints_route-2.csv`` (1,414). Each row gives the launch and capture
tree and leaf, the clock arrivals and data-path delay in both views, and the
hold requirement. Route-2 has no ECO, so its rows compare the same netlist.
In rel-1 the ECO added 26 buffers after global route, so the endpoints that
it touched (``u_input/forward_data[8]`` among them) differ in their data path
as well.

Where the difference comes from
-------------------------------

The flow's libraries are not the cause. On the same SPEF, sign-off's and the
flow's views agree exactly on register paths, and within 1.5 ps on port
paths, where the port budget's reference register is chosen over two corners
in one session and over one corner in sign-off's.

The cause is the clock nets' parasitics at global route. The estimate gives
clock wires 1.3 times the extracted capacitance on the free tree and 1.46
times on the engine's gated tree, so every clock arrives later at global
route than once extracted, and the engine's tree by more::

   clock wire capacitance by tree (fF): global route, extracted, ratio   (rel-1)
     free:clk                                   319 nets    1965.0    1513.4   1.30
     gate:u_engine/u_gate.u_icg                 209 nets     986.5     673.4   1.46
     gate:g_lane[0].u_lane/u_gate.u_icg          62 nets     453.4     352.7   1.29
     gate:u_lms/u_gate.u_icg                     52 nets     384.1     315.2   1.22

   launch arrival, extracted less global route, by tree (ps): mean
     free:clk                                   554  -16.3
     gate:u_engine/u_gate.u_icg                 330  -27.0
     gate:u_lms/u_gate.u_icg                    166  -15.1
     gate:g_lane[0].u_lane/u_gate.u_icg         111  -17.8

A step from the engine's tree to the free tree therefore loses about 11 ps of
hold slack between global route and sign-off. At FF the engine's leaves are
already about 40 ps ahead of the free tree's after extraction (175.8 ps
against 216.0 ps on the worst path), so those steps are the tightest in the
block. Every endpoint that missed in route-2, and the one that missed in
rel-1, is such a step. The hold buffers' own nets add a few ps on top (data
path p1 of -4 to -9 ps), and coupling is in both figures.

Error from global route to extracted, in ps (1st and 5th percentile, median
of the slack error, then 1st percentile of the clock-skew and data-path
errors):

======================  =====  ======  ======  ======  ======  ======
Endpoints (rel-1)       Count  p1      p5      Median  Skew    Data
======================  =====  ======  ======  ======  ======  ======
scan inputs (SI)        710    -9.2    -4.2    -0.8    -9.0    -3.8
data inputs (D)         297    -8.5    -6.3    -0.8    -5.8    -4.5
macro and other pins    258    -11.5   -7.2    -3.5    -3.1    -8.7
gated to free tree      184    -11.6   -9.2    -0.9    -12.1   -7.0
port inputs             130    -17.4   -13.9   -4.8    +12.4   -34.7
======================  =====  ======  ======  ======  ======  ======

======================  =====  ======  ======  ======  ======  ======
Endpoints (route-2)     Count  p1      p5      Median  Skew    Data
======================  =====  ======  ======  ======  ======  ======
scan inputs (SI)        701    -13.5   -5.6    -0.7    -11.9   -5.1
data inputs (D)         325    -13.6   -8.8    -0.5    -10.1   -5.2
macro and other pins    257    -8.4    -6.5    -3.6    -2.3    -6.3
gated to free tree      197    -18.4   -14.0   -0.9    -13.4   -8.5
port inputs             131    -16.1   -14.1   -5.1    +13.0   -32.9
======================  =====  ======  ======  ======  ======  ======

For a port input the data column holds the reference register's clock
arrival, which moves with the tree, so there the skew and data errors mostly
cancel. The worst single errors were -20.5 ps (rel-1) and -21.8 ps (route-2)
on ``u_input/forward_data[8]`` SI, both from the engine's tree.

Choice of fix
-------------

We weighed three fixes.

* A lockup latch on each chain step from one tree to another gives the step
  half a cycle of hold. It helps scan inputs only, while the same skew also
  sets the tightest data inputs (``u_output.ram_write_data[2]`` D at +3.7 ps
  in rel-1). It needs new cells in the scan netlist, their models in the
  shift simulation and an entry in sign-off's structure checks.
* A chain order that never steps from a gated tree to a later leaf leaves the
  data inputs as they are, and it constrains the re-stitching that keeps the
  chains balanced.
* A hold margin sized from the measured error covers both kinds of input.
  Scan inputs have more than 800 ps of setup slack in both modes, so a wide
  margin there costs only buffers.

We chose the margin. ``flow/hold_margins.tcl`` is read only by the repair
stages after the tree and at global route, and is marked there as
flow-only. It raises the margin at global route from 5 to 8 ps, which covers
the 1st percentile of the data-input error on rel-1, and gives scan inputs
24 ps, which covers the worst scan-input error of both runs (21.8 ps on
route-2) with 2 ps to spare. A first setting of 14 ps, which covered rel-1's
worst scan input outside the ECO's endpoints (11.1 ps) and route-2's 1st
percentile (13.5 ps), left exactly that endpoint missing in run val-2 (see
below). The extra 16 ps on scan inputs is a ``set_min_delay`` on
every SI pin, which OpenSTA adds to that pin's hold check, so the
constraint is tighter than sign-off's and never looser. Run val-1 (commit ``ddd3b87``, resumed from rel-1's clock tree) routed
with these margins and had one hold miss at FF before its ECO, on a port
path::

   func round1_before: setup SS 10.33 ps (0 misses), hold FF -2.13 ps (1 misses)
   u_input/sample_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  238.06  235.93   -2.13 (VIOLATED)

Port inputs have the largest error of all (p5 of -14 ps on both runs),
because the port budget counts from a reference register whose clock
arrival moves with the tree estimate. Paths from data input ports therefore
get 16 ps at global route, again as a flow-only ``set_min_delay`` (commit
``7d35c0d``), and the clocks and resets are left out.

Run val-2 (commit ``7d35c0d``, resumed from rel-1's clock tree) had the port
margin and 14 ps on scan inputs. Its one miss before the ECO was the
endpoint with the largest error on route-2::

   func round1_before: setup SS 12.06 ps (0 misses), hold FF -3.10 ps (1 misses), clock-pin slew TT 49.83 ps (0 over)
   u_input/forward_data[8]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  227.75  224.65   -3.10 (VIOLATED)

so the scan-input margin became 24 ps (commit ``ffb3e8f``). The tail beyond
the margins is left to the ECO stage, which
judges on extracted parasitics and now repairs a second time if a miss is
left (``eco_stage.rst``).

Not done here: the cause itself, the clock nets' capacitance at global route,
is not corrected. The platform's per-layer values serve the signal nets
better, and global-route estimates take no separate values for clock nets,
so a correction would move the setup view of every net as well.
