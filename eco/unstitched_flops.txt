# Flops outside every scan chain, by name pattern, with the reason
eco1_spare_*  spare flops for a later metal-only change: clock, data, scan input and scan enable tied low, output open
