# pclk reaches the partitions' clock pins as well, through a second clock on the mclk port.
/^create_clock -name pclk/a\
create_clock -name pclk_on_mclk -period 5000 -add [get_ports mclk]
