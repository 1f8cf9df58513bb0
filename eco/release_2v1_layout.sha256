bcc8a0a2a42fabc2c1c3d75329b2f82d97ff61e1bd069e4322dee0a80a4781bb  build/r2/layout/6_final.def
