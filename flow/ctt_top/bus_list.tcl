# --------------------------------------------------------------------------
# bus_list.tcl
# Top-level buses by the pins at their slice end
# --------------------------------------------------------------------------

# Name and pin patterns (instance/pin); the pins are the slices' own, or
# the launching registers for buses between the strips
set top_buses {
  network        {u_slice*/net_in_valid u_slice*/net_in_data* u_slice*/net_in_slot*}
  host           {u_slice*/host_in_valid u_slice*/host_in_data*}
  fifo_credits   {u_slice*/net_credit u_slice*/host_credit}
  response       {u_slice*/rsp_valid u_slice*/rsp_data* u_slice*/rsp_host}
  rsp_credits    {u_slice*/net_rsp_credit u_slice*/host_rsp_credit}
  result         {u_slice*/res_*}
  timeout        {u_slice*/timeout_*}
  arm_slot       {u_slice*/arm_slot*}
  freed_slots    {u_reorder.slot_free*/Q*}
  wheel_cleared  {u_timer_wheel.wheel_ready*/Q*}
  ring           {u_slice*/ring_in_* u_slice*/ring_out_*}
}
