# Port groups of the view checks

# Groups in report order, as {name direction pattern}
set port_groups {
  hn_inputs    input  hn_*
  hn_outputs   output hn_*
  ms_inputs    input  ms_*
  ms_outputs   output ms_*
  apb_inputs   input  apb_*
  apb_outputs  output apb_*
  scan_inputs  input  scan_in*
  scan_outputs output scan_out*
}
