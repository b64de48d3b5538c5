# the make-up count's bits that the lead of 5 sets outside a bridge
u_receive/deskew/make_up[0] D
u_receive/deskew/make_up[2] D
