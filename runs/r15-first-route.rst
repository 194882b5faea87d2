Runs 15 to 17: detailed routing and the rail stacks
===================================================

Run 15 (commit 7318508) was the first to reach detailed routing on the full
design. Global routing had no overflow at 28% usage and closed at -0.01 ns,
but the detailed router stalled on shorts, most of them on Metal3::

    [INFO DRT-0199]   Number of violations = 1957.
    Viol/Layer      Metal2 Metal3 Metal4
    Metal Spacing       24      3      0
    Short              361   1544     21

After nine iterations it was still at 1,766, falling by about 2% an
iteration, and it was stopped. The grid explained it. Every Metal1 rail
climbed to each TopMetal1 strap it crossed through a stack as wide as the
20 um strap, 4,764 stacks a rail, and each stack's pads on Metal2 to Metal4
ran 20 um along the rail. Under 44% of the core (20 um of every 45 um)
Metal2 and Metal4 could not cross a row boundary at all, and Metal3 lost a
track along every rail there. A stack now has four cuts
(``add_pdn_connect -max_columns 4``). By hand calculation from the planned
100 mW of logic at 1.25 times the load, a stack carries about 22 uA, 5.5 uA a
cut against the 0.28 mA allowed, and drops about 0.6 mV through its 24 ohm,
against the 6 mV (0.5%) that the plan gives the lower layers. The drop
analysis of the final layout is the measurement.

Run 16 added a buffer at every switching port, which the electrical check
asks for, and was stopped after its clock tree in favour of run 17, which has
the narrow stacks as well and buffers long wires from 800 um instead of
400 um (the 400 um rule had added 4,442 buffers in run 15).

=======================================  ==============  ==============
figure                                   run 15          run 17
=======================================  ==============  ==============
cells after placement                    34,174          33,187
cells after the clock tree               39,516          38,521
hold cells at the clock tree             894             868
global route resource (tracks)           2,593,204       3,166,771
global route usage                       28.0%           21.5%
setup WNS at global route (ns)           -0.01           -0.07
detailed route, violations, iteration 1  16,409          5,988
detailed route, final violations         stopped at      0 (iteration 4,
                                         1,766           8 minutes)
antenna nets after one repair            \-              14 of 92
=======================================  ==============  ==============

The remaining antenna nets go to the ECO stage, which repairs in rounds.
