ebec31f1dbccb805d9e2c5934cea5acb545dfdd9666c192d276b2aeba27bcd45  build/flu_top/final.def
