# A change's nets in their part of the layout: every other wire dimmed, the named nets highlighted in turn
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(DEF)

set group 0
foreach name $::env(NETS) {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  select -type Net -name $name -highlight $group
  incr group
}
save_image -area $::env(AREA) -width 1200 -display_option {{Nets/*} false} \
  $::env(IMAGE)
exit
