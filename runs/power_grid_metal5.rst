G1: Metal5 straps in their own grid
===================================

The specification puts Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps in one grid. pdngen refused it::

    [INFO PDN-0001] Inserting grid: core
    [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (1262.8800, 30.4600) on Metal1 for nets: VSS, VDD
    [WARNING PDN-0178] Remaining channel (10.0800, 37.5800) - (1262.8800, 56.9200) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

There were 75 such channels, one in every gap between two Metal5 straps over
the logic field and the tile channels. pdngen takes the lowest strap layer
above the rails as the one that must cross them. Metal5 runs parallel to the
rails, so every gap between straps looks like a missing strap to its channel
repair. The rails themselves reach TopMetal1 through stacked vias either way.

The fix keeps the specified layers and widths and moves the Metal5 straps
into a second grid of the same domain, which covers the whole core, macros
included. The rails' grid then has TopMetal1 as its only strap layer, and the
SRAM grid joins the macros' Metal4 stripes to the Metal5 straps above them.

=============================  ================  ==================
Figure                         one grid          Metal5 grid apart
=============================  ================  ==================
pdngen                         PDN-0179          passes
TopMetal1 per rail             10.0%             10.0%
Metal5 per rail                8.3%              8.2 to 8.4%
check_power_grid, both rails   not reached       all shapes connected
=============================  ================  ==================

The supply pins are TopMetal1 shapes on the strap pair nearest each fifth of
the die width, about 6.4 um either side of the segment centre, on the north
and south edges. Static IR drop was not analysed at this stage.
