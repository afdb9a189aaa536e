violation type: Short
	srcs: net1234 net1235
	bbox = ( 91.77, 14.18 ) - ( 91.86, 14.22 ) on Layer M2
