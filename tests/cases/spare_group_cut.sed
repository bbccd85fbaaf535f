s/spare_g20_/cut_g20_/g
