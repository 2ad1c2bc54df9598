Texture band partitions fed like the others
===========================================

The texture bus crosses ``u_bank1`` and ``u_bank5`` on M7, in a band 54.4 um
wide over the middle of their column. In release 1.0 the band kept only the
wide M7 pair on the column's center line (plan review T3). The drop analysis
feeds a partition at its center line, so it never saw the current from the
rest of those two partitions, which ran up to 32.4 um along 0.288 um M6 straps
to reach an M7 pair. We estimated that at 4.9 mV (0.69%). In the other
columns a pair crosses every M6 strap each 10.8 um, and the run is at most
5.4 um (0.54 mV).

Change
------

The band's pins hold every third M7 track, so two tracks of each three are
free. The grid script (``flow/bytom_rop/pdn.tcl``) now reads the texture pins'
tracks and puts narrow straps (0.032 um, the M7 minimum) into the gaps between
signal tracks, VDD and VSS in turn, one strap in every sixth gap, 1.152 um
apart. Each strap is centered in its gap, 0.064 um clear of the signal wires
on both sides, and only one strap goes in a gap, because vias on neighbouring
tracks would break the cut spacing. Measured on the release 1.1 layout, a
point of the band columns' M6 straps is now at most 1.15 um from an M7 strap
of its rail between narrow straps, 1.95 um beside the middle pair and 4.5 um
at the band's edges. Between the wide pairs of the other columns the run is
up to 5.4 um, and from every partition's side edge to its first pair about
10 um. The signal tracks, the pins and the wide middle pair are unchanged.

Trials
------

Each trial rebuilt the top on partition layout 3 (top builds
``top-a`` and ``top-b``, working tree not committed as such), each from the
floorplan to global route:

===================================================  ======================  =================
straps in the band                                   global route overflow   cause
===================================================  ======================  =================
three VDD and three VSS in adjacent gaps at each     33                      below
pair position (every 10.8 um), on a free track
as above, centered in the gaps                       34                      below
one strap every 1.8 um, VDD and VSS in turn          0                       n/a
one strap every 0.576 um (every third gap)           4 (1 in the band)       below
one strap every 1.152 um (every sixth gap), taken    0                       n/a
===================================================  ======================  =================

In the first two the overflow lay on M6 at the die's north and south edges,
beside the texture pins next to each group of straps. Global routing counts
about eight M7 tracks in a 0.57 um gcell and each narrow strap takes two, so
a gcell with three straps had fewer tracks left than its three texture nets.
The third net moved sideways near its pin, where M6 over the partition has no
room. With one strap in every third gap two straps can still share a gcell,
which left one such edge. Every sixth gap leaves each gcell at most one strap.

A narrow strap carries a partition's current to M8 through far more
resistance than a wide pair. At the worst spacing to the M8 straps (M8 every
5.4 um per rail), one strap's share of an M6 strap (2.3 um at 0.0281 mA/um,
0.065 mA) sees about 2 ohm of vias to M6 and 17 ohm of narrow M7 to M8, about
1.3 mV. A wide pair in the other columns takes 0.30 mA through about 1.3 ohm,
0.4 mV, after up to 0.54 mV along M6. The analysis charges each partition's
whole current to the wide pair on its center line, about 2.9 mV from the
center line up to M8, so both spread paths stay below what it counts there.

Result
------

The release 1.1 candidate (run record "Release 1.1, first candidate", commit 150ff0b) routed
the band with 0 router violations and 0 global route overflow. The worst node of the two band
columns in the top's ``ir`` check:

=========  ==============  ==============  ==============  ==============
rail       u_bank1, 1.0    u_bank1, 1.1    u_bank5, 1.0    u_bank5, 1.1
=========  ==============  ==============  ==============  ==============
VDD        0.882%          0.784%          1.005%          0.858%
VSS        1.065%          0.890%          0.954%          0.812%
=========  ==============  ==============  ==============  ==============

The top's worst nodes stay outside the band, ``u_bank7`` on VDD (1.041%) and
``u_bank0`` on VSS (1.102%). The sign-off DRC of the top passed with the
narrow straps, and so did the router's checker (0 violations).

The worst rail over both levels is given in the specification's power
section as a sum of the two levels' measured figures.
