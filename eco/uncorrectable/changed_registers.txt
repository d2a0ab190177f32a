# Release registers whose next state the RTL patch changes
u_ahb.ahb_hrdata[4]
