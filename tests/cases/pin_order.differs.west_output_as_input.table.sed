/^West edge$/,/^Supply straps$/{0,/, output, mesh link west$/s/, output, mesh link west$/, input, mesh link west/}
