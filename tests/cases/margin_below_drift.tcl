# Stage margins for the margin table's own failure test, far below any
# drift that estimation can show
set ::setup_margin(place) -2.0
set ::setup_margin(cts) -2.0
set ::setup_margin(grt) -2.0
