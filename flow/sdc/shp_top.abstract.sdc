set no_drivers 1
source flow/sdc/shp_top.sdc
