Bank at eight ways: floorplan and global routing
================================================

At eight ways the bank is 171.92 x 106.16 um: eight 16.72 x 84 um arrays in
four facing pairs along the north edge, four 9.0 um pin channels and a 20 um
strip along the spine edge. That gives 52.0% by the project's utilization
figure. The first run (b5) placed with 104 ps of setup slack, but global
routing ended 443 tracks over the adjusted capacity (no edge short of raw
tracks) at +35.9 ps. The overflow sat at the lower end of one middle
channel, where it meets the strip (x 100 to 110 um, y 20 to 30 um, channel
between ways 4 and 5), with a smaller band at the north end of the middle
channels.

The nets through that gcell column were the read words of ways 4 and 5. The
placer had drawn the capture registers of those ways down into the strip,
toward the way select, so each read bit left its array in the channel, went
down to its register and came back up to the syndrome logic. Each way also
sent its own 120-bit selected word down to the strip's OR of all ways, so a
channel carried two words into the strip besides the shared write word going
up.

Runs
----

All runs went from synthesis through global routing at four threads, each
in a scratch copy of the flow. Overflow is in tracks over the adjusted
capacity (the platform keeps 25% of each layer back), setup is the slow
corner at global route.

.. list-table::
   :header-rows: 1

   * - run
     - change from b5
     - overflow
     - setup (ps)
     - hold cells
     - note
   * - b5
     - none (strip 20 um, density 0.62)
     - 443
     - +35.9
     - 4,094
     - hotspot at the mouth of the channel of ways 4 and 5
   * - b6
     - placement density 0.55
     - 4,610
     - -81.4
     - 3,613
     - 44 edges short of tracks
   * - b7
     - strip 21.6 um
     - 144
     - +26.2
     - 2,827
     - utilization 49.4%, outside 52 +- 2
   * - b8
     - strip 21.6 um and density 0.55
     - 1,739
     - \-
     - \-
     -
   * - b9
     - density 0.72
     - 774
     - +35.1
     - \-
     -
   * - b10
     - channel mouths held to 25% cell density in global placement
     - 4,996
     - -15.9
     - 3,691
     - the mouths emptied, the north ends of the channels overflowed
   * - b11
     - 100 rounds of global routing
     - 443
     - +35.9
     - 4,094
     - the router stops once every edge has raw tracks left
   * - b12
     - strip 20.8 um
     - 125
     - +30.4
     - \-
     - utilization 50.7%
   * - b13
     - each way's registers held in its channel (inclusive regions)
     - failed
     - \-
     - \-
     - 2,656 nets cross the strip's middle, 217% of the routable demand
   * - b14
     - middle channels 9.8 um, outer 8.1 um
     - 3,743
     - -20.4
     - 1,390
     - the north ends of the middle channels overflowed
   * - b15
     - scan chains regrouped by leaf
     - 463
     - +48.2
     - 918
     - see the hold-cell record
   * - b16
     - b15 and each channel ORs its own two ways
     - 76
     - +39.6
     - 845
     - 75 edges spread over the bank, none short of raw tracks
   * - b17
     - b16 with strip 20.8 um
     - 124
     - +39.7
     - 754
     -
   * - b18
     - b16 with the placer's routability target at 0.85
     - 626
     - +36.7
     - 843
     -

Placement settings moved the overflow around without removing it, and a
taller strip took the bank outside its utilization target. The cause was the
traffic through the channel mouths. The RTL now ORs the two selected words
of a pair in its channel behind a kept net, so each channel sends one word
down. That took the overflow from 463 to 76 with the same floorplan, spread
thinly over the bank, and every one of those edges still has raw tracks
left.

The same settings on the RTL of commit 8e8974b, whose only change in the
bank is one kept net that nothing reads, ended 407 tracks over (run b19, the
main line's layout, +32.4 ps), again with no edge short of raw tracks.
Detailed routing of b19 finished with no router violation and +69.6 ps of
setup at the slow corner. So the overflow left over the adjusted capacity
varies from run to run by several hundred tracks, and 76 was a good draw.

Not done
--------

Zero overflow over the adjusted capacity was not reached. The layout goes on
to detailed routing with the overflow listed in the pending list. Runs b6 to
b18 were judged at global route only.
