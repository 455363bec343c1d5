# slice clock tree, routing and GDS
