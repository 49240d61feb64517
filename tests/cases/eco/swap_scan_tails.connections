# release 1.1's layout: the output buffers of scan_out[0] and scan_out[1]
# trade ports, so that each port carries the other chain's tail
disconnect output3817 Y
disconnect output3818 Y
connect output3817 Y scan_out[1]
connect output3818 Y scan_out[0]
