u_result_stream.drops_since_reset[0]$_DFFE_PN0P_
u_result_stream.drops_since_reset[1]$_DFFE_PN0P_
u_result_stream.drops_since_reset[2]$_DFFE_PN0P_
u_result_stream.drops_since_reset[3]$_DFFE_PN0P_
u_result_stream.drops_since_reset[4]$_DFFE_PN0P_
u_result_stream.drops_since_reset[5]$_DFFE_PN0P_
u_result_stream.drops_since_reset[6]$_DFFE_PN0P_
u_result_stream.drops_since_reset[7]$_DFFE_PN0P_
u_status_sync.snapshot[35]$_DFFE_PN0P_
u_status_sync.snapshot[36]$_DFFE_PN0P_
u_status_sync.snapshot[37]$_DFFE_PN0P_
u_status_sync.snapshot[38]$_DFFE_PN0P_
u_status_sync.snapshot[39]$_DFFE_PN0P_
u_status_sync.snapshot[40]$_DFFE_PN0P_
u_status_sync.snapshot[41]$_DFFE_PN0P_
u_status_sync.snapshot[42]$_DFFE_PN0P_
u_status_sync.status_ring[35]$_DFFE_PN0P_
u_status_sync.status_ring[36]$_DFFE_PN0P_
u_status_sync.status_ring[37]$_DFFE_PN0P_
u_status_sync.status_ring[38]$_DFFE_PN0P_
u_status_sync.status_ring[39]$_DFFE_PN0P_
u_status_sync.status_ring[40]$_DFFE_PN0P_
u_status_sync.status_ring[41]$_DFFE_PN0P_
u_status_sync.status_ring[42]$_DFFE_PN0P_
