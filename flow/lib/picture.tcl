read_db $::env(PICTURE_DB)

# cells, macros and pins, without the supply straps that would hide them
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2 Misc/Instances/Names} {
  lappend hidden -display_option [list $control false]
}
save_image -width 600 {*}$hidden $::env(PICTURE_PNG)
