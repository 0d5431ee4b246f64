64e6b1dfd4f95063a1f03e9bc116b2ada1b684ee96d2aa50dd8914ee75b623c2  build/layout/final.def
