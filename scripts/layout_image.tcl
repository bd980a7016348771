# Picture of the routed layout from its DEF: IMAGE_DEF in, IMAGE_PNG out, IMAGE_WIDTH pixels wide
source flow/settings.tcl
foreach lef [kit_lefs] { read_lef $lef }
read_def $::env(IMAGE_DEF)

save_image -width $::env(IMAGE_WIDTH) -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Layers/M1 false} \
    -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} $::env(IMAGE_PNG)
