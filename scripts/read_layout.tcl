set platform $::env(FLOW_HOME)/platforms/asap7
proc setting {name default} { return [expr {[info exists ::env($name)] ? $::env($name) : $default}] }
set vt_tags [setting VT_TAGS {R L SL}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_FILE)
