final-23: fifo fenced into the lane band, which congested global routing
==========================================================================

The fifo registers of one lane spread over the whole north-west of the die (lane 0 from x = 59 to
179 um, lane 3 from 11 to 226 um), and their clock leaves with them. final-23 fenced each lane's
2,240 fifo registers and its clock gates into an inclusive region east of the capture bank, as wide
as the lane's pins (about 22 um) and 72 um long. A second try, outside ``build/``, made the region
120 um long and 10 um taller at each end.

Both stopped in the clock tree stage's global route (GRT-0116). The first read 362% of capacity
near (77.5, 278.2) um and 8,644 nets across the west 73.5 um, where the router counts 4,939
tracks; the second 372% near (127.7, 271.3) um, in the channel between the fence and the rebuild
macros, with 7,875 nets across 4,722 tracks. The fifo's read multiplexer and its consumers lie to
the east and south, so the fence packs their wires into the corridors around it. The fences were
dropped, and the fifo's extent stays as placement gives it.
