s/ ( spare_g20_nand2_0 B )//
