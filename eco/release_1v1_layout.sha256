e0c7db9c7e89e5b4bb8807bd8f727da956b9c2db67ff19c34eeae50d8f1c2d93  build/eco/layout/6_final.def
