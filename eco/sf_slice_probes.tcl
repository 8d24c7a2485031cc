# Nets of the in-flight table that the reference synthesis keeps by name
set_dont_touch [get_nets {
  u_inflight.ntc_match* u_inflight.req_match* u_inflight.ntc_wait u_inflight.req_wait
  u_inflight.take_req u_inflight.take_ntc u_inflight.take_wait u_inflight.done_event*
  u_inflight.alloc* u_inflight.pend_woken* u_inflight.ntc_any_match u_inflight.dep_source*
  u_inflight.wait_dep_take u_inflight.wait_pend_take
}]
