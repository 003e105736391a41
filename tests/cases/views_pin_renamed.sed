s/^  PIN hresp$/  PIN hresp_renamed/
s/^  END hresp$/  END hresp_renamed/
