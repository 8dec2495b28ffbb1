# lane 2's multiplier operand clock gate: its enable NAND2 taken over by the cluster's spare NAND2
take _36760_ spare_19_nand2_1
