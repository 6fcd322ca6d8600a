source $::env(FLOW_SETTINGS)
read_db $::env(FLOW_RESULTS)/$::env(FLOW_STAGE).odb

# Supply straps hide the cells at this size.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_RESULTS)/reports/$::env(FLOW_STAGE).png
