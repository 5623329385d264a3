# Layout picture

read_db $::env(TSA_IMAGE_DB)

# Draw the layout in the chosen view, 800 pixels wide
set view layout_image_view.tcl
if {[info exists ::env(TSA_IMAGE_VIEW)]} {
    set view $::env(TSA_IMAGE_VIEW)
}
set script [file join [file dirname [file normalize [info script]]] $view]
gui::show "source $script" false
