# status byte bit 6 of the SNR report, which the patch sets from the replacement event
u_cfg/report_bytes[14] D
