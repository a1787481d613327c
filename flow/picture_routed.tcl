foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CIE_DEF)

# ROUTED LAYOUT
# All signal and clock wiring. The supply grid and the fillers would hide
# it, and a picture wider than this is over 200 kB.
save_image -width 440 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(CIE_PICTURE)
