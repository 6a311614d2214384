8f60417211850556fbf5d7139408832593cf12523c65dbb41e01f303756e5664  build/flow/results/asap7/trs_tracker/base/6_final.def
