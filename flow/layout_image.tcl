# Layout pictures after placement

read_db build/flow/8_detail_place.odb
file mkdir build/flow/reports

# Draw the views in an off-screen window
gui::show "source flow/layout_views.tcl" false
