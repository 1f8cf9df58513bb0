6cf644fc8a60d9eb63d59eaef2a2057c133818c5394313f21a31b30f3def8b74  build/layout/6_final.def
