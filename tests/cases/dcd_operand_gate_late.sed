s/\.enable      (init_cycle || iter_on),/.enable      (iter_on),/
