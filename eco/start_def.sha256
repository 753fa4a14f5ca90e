7000f7fc5e7f9f46daf6aab7bffcb64b4520bea88bebf950835a0965da13c633  release 1.4 routed DEF (build/hoc/final/hoc.def)
