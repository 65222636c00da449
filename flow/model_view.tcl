# Sessions that write or check a timing model of the block leave every port's driver to the top level:
# write_timing_model counts an input's driving cell into each arc of that port, so a model written with the
# SDC's sg13g2_buf_4 on the inputs would carry that buffer's delay, and a top that times its own driver into the
# pin would count a driver twice and read the block's input hold too optimistic. The SDC is read with
# set_driving_cell as a no-op; the ports then take ideal transitions, and the top applies its own.
proc without_port_drivers {} {
  if {[llength [info commands ::sdc_set_driving_cell]] == 0} {
    rename ::set_driving_cell ::sdc_set_driving_cell
    proc ::set_driving_cell {args} {}
  }
}
