e8e77872d876a96b0df2f94b7a7564abd74d6cf12b8bcb38f3b354f5d50b536e  hoc.def
