# LOCAL LOOP GUARD
# A loop path from the local port's request registers through the allocator back into the local
# port stays inside the spine, so the whole of the loop's split is the spine's: the cycle after
# uncertainty less the 75 ps kept for the skew between the loop's registers. Timed by the clock
# alone such a path keeps those 75 ps as slack, which the repair then leaves to the power recovery
# (one path came out 1 ps over the split with 73.5 ps of slack). The flow's repair holds these paths
# 75 ps inside the cycle from the clock tree on. Sign-off and the views keep the cycle as it stands.
set local_requests [get_cells -filter "is_sequential == true" \
  {u_local.g_vc*.u_vc.state* u_local.g_vc*.u_vc.u_queue.state* u_local.u_output.*}]
set local_ends [get_cells -filter "is_sequential == true || is_memory == true" u_local.*]
set_max_delay 1175 -from $local_requests -to $local_ends
