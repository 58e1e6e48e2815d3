# Picture of a stage layout

source [file join [file dirname [info script]] common.tcl]

set stage [env_or STAGE 3_place]

# Draw the layout from its DEF
read_layouts
read_def $results_dir/$stage.def
save_image -width [env_or IMAGE_WIDTH 2000] [env_or IMAGE_FILE $results_dir/$stage.png]
step_message "wrote $stage.png"
