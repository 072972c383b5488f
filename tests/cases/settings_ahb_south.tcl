# Flow settings with the AHB port moved to the south edge, which the floorplan check must refuse.
source flow/settings.tcl
set west_pins {irq hclk hresetn}
set south_write_pins [concat $south_write_pins {s_ahb_*}]
