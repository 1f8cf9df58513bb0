038aef8df442aaccc4ad03d0f26299af69b6bb9785ff75afcbd37340f7818c0b  build/r2/layout/6_final.def
