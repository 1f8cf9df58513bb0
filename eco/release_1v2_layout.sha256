c38f52927cae6bc0ca28ee2485ed2b9ca927ee49c1a4f79644b2cc8721adfe28  build/eco2/layout/6_final.def
