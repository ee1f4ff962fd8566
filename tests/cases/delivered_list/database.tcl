# Delivered-list case database

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

read_verilog $::env(PWREC_NETLIST)
link_design $::env(PWREC_TOP)
write_db $::env(PWREC_DATABASE)
